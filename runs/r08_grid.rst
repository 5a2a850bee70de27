R08: the denser grid
====================

RTL of commit ``95c97fa``, K = 8, frozen outline, grid of commit
``8c9a4d1``: M7 pairs every 10.8 um and M8 pairs every 5.4 um (R07 had both
every 21.6 um), macro clocks still aimed 60 ps ahead.

The extra M7 straps took 10% of M7 and moved the placement a little. The
project's routed report read setup +7.0 ps and hold +0.3 ps at the fast
corner; the own checks found the layout, scan and routing items clean and one
clock item failing::

  FAIL  macro-offset           34 macros, 47.2 to 91.8 ps ahead of their collars (bounds 30 to 90 ps), 1 outside, such as u_vector_buffer.bank[1].row[1].word[1].u_sram.u_macro 91.8 ps

The tree step's estimate for the same macros was 42.8 to 78.2 ps, so the
extracted offsets read up to 14 ps larger. The aim of the macro clocks was
lowered to 50 ps (R09). The sign-off run on this layout was stopped after 20
minutes, once that change was made; by then design, structure, grid,
crossings, equivalence, LVS, bench, coverage, parasitics, electrical, all 54
slack items and corners had passed. IR drop, the item that this run was meant
to judge, was not reached.
