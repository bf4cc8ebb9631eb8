Scan enable timed in shift
==========================

Up to release 1.0, mode ``shift`` held ``scan_en`` at 1 by case analysis.
The enable's own paths to the SE pins were therefore never timed, and the
timer passed no clock through a clock gate whose test enable was held high.
The constraints now leave ``scan_en`` free in ``shift``, keep ``test_mode``
at 1, and give ``scan_en`` the shift budget of every port (1.0 ns, minimum 0,
from the mean arrival of ``clk`` and of ``hclk``). One mode then times the
shift cycles, the capture cycles and the enable at 5 ns.

Cause
-----

Timed with the new constraints, the routed layout of release 1.0 met every
check, but its ``scan_en`` net was no tree. Timing-driven placement and the
later repairs had strung buffers and inverter pairs along it, so its SE pins
sat 1 to 20 buffers below the port and the enable reached them from 164 ps
to 3.2 ns after the clock edge at SS. The flops nearest the port had one
buffer in front of them, which left hold at FF at +0.9 ps, below the flow's
hold margin of 5 ps, so the flow would have padded the enable with hold
buffers.

From ``make layout-shift-report`` on the release layout with the new
constraints::

    scan enable: 9994 SE pins through 203 buffers, 1 to 20 buffer levels
    shift_fast hold  scan_en              0.9  scan_en   llr.m_harq_tdata[71]$_DFFE_PP_/SE
    shift_slow setup scan_en           1861.1  scan_en   clockgate$_1/SE

Fix
---

The detailed placement stage now takes the buffers and inverter pairs off
the enable and builds a balanced tree in their place: 625 BUFx2 at the
leaves, each driving at most 16 SE pins from their centroid, then 40 BUFx4f,
3 BUFx8 and one BUFx8 at the root. The tree's buffers are kept from the
later repairs. The repairs still buffered 53 of its nets for slew, so the SE
pins now sit 4 to 6 buffers below the port. ``make layout-shift-report``
fails when a class has no timed path in a shift scene or when a hold buffer
lies on the enable, and it failed on the release layout with the constraints
of release 1.0 (``shift_slow has no timed scan_en path for setup``, and the
same for hold and for FF).

Results
-------

Worst slack in mode ``shift`` in ps, as the flow times its own extraction
of the final layout. Shift paths end at an SI pin or a scan output, scan
enable paths start at ``scan_en``, and capture paths are the rest.

==================  ===============  ===============  ===============  ===============
Class               1.0, old SDC     1.0, new SDC     New tree, SS     New tree, FF
                    SS / FF          SS / FF          setup / hold     setup / hold
==================  ===============  ===============  ===============  ===============
Shift, setup        3,543 / 3,733    3,543 / 3,733    3,577            3,759
Shift, hold         18.7 / 6.1       18.7 / 6.1       17.1             6.1
Capture, setup      3,118 / 3,497    3,118 / 3,497    3,182            3,530
Capture, hold       6.4 / 6.1        6.4 / 6.1        15.5             6.1
Scan enable, setup  untimed          1,861 / 2,780    3,319            3,601
Scan enable, hold   untimed          6.9 / 0.9        158.3            84.2
==================  ===============  ===============  ===============  ===============

The new tree takes 191 to 378 ps from the port to the SE pins at SS and 108
to 228 ps at FF, with a slew of at most 200 ps, inside the 320 ps limit of
the pins.

Hold buffers by class (``make layout-hold-report``). No hold buffer lies on
the enable.

=================  ===========  ==========
Class              Release 1.0  New tree
=================  ===========  ==========
Input ports        1,922        1,755
Functional, clk    431          131
Scan shift         134          111
Scan enable        not timed    0
All                2,487        1,997
=================  ===========  ==========

The drop in functional and port buffers does not come from the tree. The
stages from the clock tree on ran at 4 threads in place of the release's 8,
and the layout from there differs in detail.

``signoff run signoff/clid.toml --only timing`` on the new layout passed
electrical (13 of 13), parasitics, corners and slack (45 of 45). On
sign-off's extraction the worst setup is +38.0 ps at SS in ``func``
(release 1.0: +48.6 ps) and +3,199 ps in ``shift``, and the worst hold is
+3.4 ps at FF in both modes (release 1.0: +3.8 ps), on the HARQ input
``s_harq_tdata[13]``. The worst ``scan_en`` setup is +3,326 ps at SS and
+3,605 ps at FF. The loss of setup in ``func`` lies on the covariance sums,
which the enable does not touch, and was not traced further.

Not checked
-----------

The rebuild with the new constraints alone, before the tree, was not run,
so the figures for the old tree come from the release layout timed again.
The own checks, the bench, DRC and LVS were not run on the new layout.
The clocks, sdc, constrained and exceptions checks of that run did not
finish, and were left to the next whole sign-off.

Change after this run
---------------------

The tree of the flow has 32 SE pins to a buffer and BUFx4f_ASAP7_75t_L at
the leaves, BUFx8 and BUFx12f above them, in place of 16 pins and BUFx2. On
the integrated layout that built 312, 10 and 1 buffers for 9,984 SE pins,
323 in all against the 669 above and the 263 of the unbalanced net of
release 1.0, so the tree costs few placed cells. ``make layout-shift-report``
on that layout read ``scan_en`` hold at +133 ps at SS with no hold buffer in
the tree.
