RTL freeze
==========

The RTL is frozen at commit 43e41e4, the last change that the sign-off runs called for
(the reset synchronizer's bypass as a kit mux cell, record 005). From here on an RTL
change needs a reason from a report, a review or a failing test, and CI also runs
coverage.

The outline is fixed with it, in the floorplan settings:

=======================  ==========================
core                     1833.60 x 1833.30 um
die                      2553.60 x 2559.06 um
standard cells           938,667 um2 (synthesized)
macros                   843,693 um2 (six SRAMs)
starting utilization     53.02%
=======================  ==========================

A floorplan built with the fixed outline is identical to the one that the 53% rule gave
for the frozen RTL (the DEF files compare equal).
