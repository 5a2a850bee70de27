R04: first clock tree and routing
=================================

RTL of commit ``95c97fa``, K = 8, the placement of R03 with the clock tree
hooks of commit ``5aee4a2`` and abutted macro stacks (outline 317.196 x
212.76 um).

The tree was built with a 30 ps skew bound and clock wires estimated on M5.
The first attempts hung each SRAM clock pin straight on a tree net: the 25 fF
pin slowed the branch of its own collar by up to 80 ps and the aim moved
between rounds. A buffer of its own beside the driver of the chosen tree net
fixed that, but with tree nets only up to 80 um away the macros of vector bank
1 and the north slots found no early net:

============================  ===================
Figure                        R04
============================  ===================
register insertion (slow)     311 to 333 ps
builder's skew                21.6 ps
macro clock offset (slow)     -45.0 to +75.7 ps
macros 0 to 76 ps ahead       20 of 34
hold buffers                  14,976
setup after the tree (slow)   +4.1 ps
global route overflow         68 gcell edges over the adjusted capacity
router DRC                    38 (26 M4 spacing, 12 shorts)
============================  ===================

Every DRC violation sat on M4 at y = 64.2, 106.2 and 148.2 um, where two
stacked macros meet and their pin edges leave no room between them::

  violation type: Metal Spacing
    srcs: net:_032571_ inst:u_vector_buffer.bank\[0\].row\[0\].word\[0\].u_sram.u_macro
    bbox = (28.8560, 64.1760) - (28.8800, 64.2240) on Layer M4

Extraction refused the shorts, so no routed timing was read. The fix that
followed (R05) puts 4.32 um, 16 rows, between stacked macros.
