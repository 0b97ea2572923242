cts-3: tap groups at the centres of their splits, judged with placement parasitics and dropped
==============================================================================================

On route-3 the west-north tap's registers arrive 15 to 20 ps after those of the other three taps, and they set both
the insertion delay (343.3 ps) and the skew (73.4 ps). A trace of the routed tree at the slow corner (extracted
parasitics) puts the cause on the tap nets. Each north tap drives seven or eight split buffers spread over about
190 um (width plus height of the net), while each south tap drives four over about 125 um:

.. code-block:: text

   routed, slow corner     tap input  tap output  split inputs      splits  net span
   clock_tap_west_north      118.4      150.8     169.2 to 206.4       7      187 um
   clock_tap_east_north      116.8      154.1     166.4 to 184.7       8      218 um
   clock_tap_west_south      118.2      148.7     157.3 to 164.4       4      122 um
   clock_tap_east_south      116.9      147.5     153.0 to 157.1       4      126 um

The west-north split inputs arrive 29 ps later on average than the west-south ones, and the branch balance then
delays the other quadrants' branches towards them.

We tried dividing a tap with more than ``CLOCK_SPLITS`` splits into tap buffers of at most four splits each, placed
at the centres of their splits (or beside the SRAM there) and fed from the H-tree. The tree stage was run on
signoff-3's placed database (build folder of cts-2, 4 threads). With placement parasitics the result was worse: the
H-tree's last net now reaches six tap buffers up to 77 um from the H-tree's end, and each tap group's splits still
span 100 to 140 um, because the split groups themselves are spread.

.. code-block:: text

   placement parasitics, slow corner     tap inputs        split inputs      branch balance target
   one tap a quadrant (HEAD)             161.3 to 162.0    203.1 to 249.0    366.7 ps
   tap groups                            166.3 to 219.0    209.9 to 270.8    393.9 ps

The branch balance target rose by 27 ps, so the change was dropped before global route. The estimate models every
clock net on M5 at minimum width, while the H-tree routes on M6 and M7 with the trunk's wider rule, so it is
pessimistic about long tap and H-tree nets. A routed judgement would need a balance on global-route parasitics
first, which the flow does not have yet (design review row 18).
