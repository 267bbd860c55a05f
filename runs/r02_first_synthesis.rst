r02: first synthesis of the full design and the choice of CARRIERS
===================================================================

The first synthesis of the full RTL, with CARRIERS at 8, gave 28,384 cells and
7,226 registers (309,321 um2 of cells, 354,535 um2 with scan flip-flops). The RTL
was still being finished, and its committed version gives 27,999 cells and 7,233
registers (run r06).

The specification sized the block at about 39,000 cells. CARRIERS may take 6
to 8 in the nine-macro build, and each carrier below 8 removes per-carrier
state, so 8 gives the most cells and is the value nearest 39,000. No logic was
added or removed to move the count. The planned size is therefore corrected to
about 28,000 synthesized cells, which is about 36,000 after placement, clock
tree and repair (run r04). The specification's ceiling of 78,000 cells is far
above either figure.

=============================  ============  ================
figure                         r02           r06
=============================  ============  ================
synthesized cells              28,384        27,999
registers                      7,226         7,233
core (um)                      3264 x 1629   3260 x 1629
utilization at floorplan       45.96%        47.0% with taps
placed WNS, ideal clocks (ns)  +0.51         +0.34
=============================  ============  ================

The north macro row first landed 60 um below the north edge. With rows on a
2.72 um grid, a top edge 0.8 um above a multiple of 6.9 um (the spacing that
routed in earlier sky130 layouts) can lie 27 rows away. The window is now 0.8 to
1.5 um above a multiple of 6.9 um, and the floorplan picks the core height,
within 15 rows of the nominal, at which the north row meets the edge under a
16.32 um channel.

The SRAM read path had 3.14 ns of slack (u_hist1 dout0, half cycle to 55% duty,
1.31 late derate, read 0.580 ns derated), with ideal clocks. The read therefore
tolerates about 3.14 / 0.443 + 1.31 = 8.4 times its typical delay. This is an
estimate from the typical SRAM view.
