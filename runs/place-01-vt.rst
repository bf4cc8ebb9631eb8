First placement and the RVT swap
================================

The first run of the flow through detailed placement (commit edf0397, netlist
of commit 1b3c8a7) placed the design at 56% utilization and stitched 16
chains, but missed setup at SS by 26.7 ps with ideal clocks. The worst path
ran through the detector's squares::

    Startpoint: detect.lane_difference[1][1]$_DFFE_PP_
    Endpoint: detect.cross_term[1][16]$_DFFE_PP_
      ... FAx1_ASAP7_75t_L  ... SDFHx1_ASAP7_75t_R

Synthesis had mapped only LVT and SLVT cells, yet the placed netlist held
24,430 RVT cells, 5,074 of them scan flip-flops. The layout read the RVT
libraries first, and repair after placement swapped cells to the slower
threshold. The requirements make LVT the base Vt, so the layout now reads
only the LVT and SLVT libraries and uses LVT tap, hold-buffer and fill cells
(commit f548bc7).

=========================  ==============  ==============
Figure                     RVT read        LVT and SLVT
=========================  ==============  ==============
Setup WNS at SS (ideal)    -26.7 ps        +10.5 ps
Setup TNS at SS            -146.5 ps       0
Cells by Vt (L, R, SL)     14,355, 24,430, 38,308, 0,
                           5,315           5,516
SLVT share                 12.1%           12.6%
Utilization                56%             56%
Placed equivalence         not proved,     proved
                           RVT cells have
                           no model there
=========================  ==============  ==============

Hold was not repaired at this stage (-7.9 ps in the first run). Clock trees
and wire parasitics will add to every path, so about 10 ps of setup margin is
thin for the tree, which is the next stage.
