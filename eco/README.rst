ECO stages
==========

This folder holds the stages of changes that are made on a released layout rather than by a new build.

``line_eco.tcl`` and ``picture.py`` are the LINE register change of release 1.2 (commit 744d455, run r16), which
placed new cells on the 1.1 layout. They are kept as the record of that release and are not built any more: release
1.3 holds LINE in its RTL, and its layout carries spare cells so that the next change can be made in metal alone.
