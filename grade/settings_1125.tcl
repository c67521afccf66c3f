# THE 144 GBD SPEED GRADE
# Read after flow/settings.tcl by every stage of the grade's layout (grade/grade.mk). Each setting here is one that
# the shorter period changes; the specification's speed-grade section gives the reasons.
