First synthesis and the choice of NUM_CMUL
==========================================

The first synthesis of the full RTL (commit 0f072b0) counted the cells at
both ends of the range that the architects accept for ``NUM_CMUL``. The
figures come from ``build/clid/synth/reports/summary.txt`` of each run, at the
SS corner with ideal clocks and 5% OCV. The eight macros are not counted.

==========================  ==============  ==============
Figure                      NUM_CMUL 10     NUM_CMUL 5
==========================  ==============  ==============
Cells                       40,467          37,111
Flip-flops                  9,020           8,756
Logic area                  5,920 um2       5,520 um2
SLVT share of cells         16.8%           12.2%
Flip-flops behind gates     95.6%           95.5%
Worst setup slack at SS     +76.7 ps        +31.1 ps
==========================  ==============  ==============

Both values stay below the planned 50,000 cells, and the step from 5 to 10
adds only about 3,400 cells, because the hold buffer, the detector and the
registers dominate. ``NUM_CMUL`` therefore stays at 10, which comes nearest
50,000 and takes one RE-vector per cycle.

The worst path runs from the LLR hold-buffer read pointer through the
compare of the oldest beat's segment into a clock-gate enable with 257 loads.
Layout must buffer that net. The next paths are the segment tag into the read
pointer (about 20 levels) and the detector's squares.

Scan flip-flops, clock trees and repair are still to come, so the count will
grow. The limit on cells (1.5 times the locked 100,000) is far away.
