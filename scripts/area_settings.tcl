# TIMING READS
# Read after flow/settings.tcl by the area targets' timing session, which runs beside other work on this machine.
set thread_count 4
