Tallapoosa-SD runs
==================

Each row is one run of the full-size design on this machine. Slack is setup
slack at the slow corner (SS, 0.63 V, 100 C) in ``func`` with 21 ps of
uncertainty and 5% derates, from the placed design with estimated wires and
an ideal clock; hold, overflow and DRC need a clock tree and routing, which no
run here has reached (blank). Area is the synthesized standard-cell area. A
record below explains each run that decided something.

=====  =======================  ==================  ========  =========  ====  ========  ===  ===========  =========
Run    RTL                      Stage reached       WNS (ps)  TNS (ns)   Hold  Overflow  DRC  Cells        Area (um2)
=====  =======================  ==================  ========  =========  ====  ========  ===  ===========  =========
R01    ``092363f``, K = 16      synthesis           -23 est.  (none)                          249,714      (n/a)
R01    ``092363f``, K = 8       synthesis           +5 est.   (none)                          124,662      40,127
R02    ``092363f``, K = 8       placement           -327.7    -491.0                          124,662      40,127
R02    ``092363f``, K = 8       placement repaired  -48.0     -4.3                            124,662      40,127
R03    ``95c97fa``, K = 8       placement           -423.6    (see R03)                       122,913      40,046
R03    ``95c97fa``, K = 8       placement repaired  +14.5     0.0                             122,913      40,046
=====  =======================  ==================  ========  =========  ====  ========  ===  ===========  =========

"est." marks synthesis's own estimate of the layout, not a placed figure.

Records
-------

- ``r01_first_synthesis.rst``: cell counts at K = 16 and K = 8, and the choice of K
- ``r02_first_placement.rst``: first placement at 714 ps and its two worst paths
- ``r03_placed_timing.rst``: placement after the two path fixes
