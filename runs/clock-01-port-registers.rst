Port register clocks and hold
=============================

In release 1.0 about 1,900 hold buffers pad the block's inputs. The minimum
input delay is 0 from the mean clock arrival, and the hold check on an input
compares the early, derated arrival of the reference register with the late,
derated arrival of the port register, plus 8 ps of uncertainty and the flop's
hold time. On the release layout at FF that asked for about 35 ps, of which
the port buffer gave 10 ps::

    s_harq_tdata[100] to llr.harq_port_data[100], func_fast, release 1.0
      reference register clock (early)    160.98
      port buffer input3120               +9.59
      five hold buffers                   +47.97   219.50 arrival
      port register clock (late)          184.50
      uncertainty, hold time              +8.00 +5.75   198.25 required

The port registers themselves were not late. At the tree stage they sat
within 7 ps of the mean, and on the final layout between 9 ps ahead and 1 ps
behind it at FF.

The own ``layout`` check reads a register skew of 102.5 ps on ``clk`` at SS
(insertion 198.1 to 330.9 ps), while sign-off gives 34 ps. Read again on the
release layout, midway between early and late arrival at SS, the 8,750
registers of ``clk`` run from 270.5 ps (``llr.harq_port_data``) to 305.1 ps
(``llr.llr_skid_data1``), a spread of 35 ps, and every one of them sits
behind one or two gates with four to eight buffers. The own check's set also
holds six synchronizer flops of the fabric (``cdc.*_sync``), which are clocked
by ``hclk`` at 205 ps, and it takes the early arrival for its lowest figure
and the late one for its highest. These two account for the rest of its
102.5 ps. Sign-off's 34 ps is the skew of launch and capture pairs on a timed
path. Of the 35 ps spread, the part that costs hold buffers is the 11 to
35 ps between the LLR and HARQ port registers and their skid registers, which
the release padded with 192 buffers on ``llr_skid_data1`` and 51 on
``harq_data1``.

Trials
------

Every trial moves the clock input of a gate after the tree to a buffer of its
own, fed from an earlier net of the same branch, as the flow already does for
the memories. The trials ran the clock tree stage at four threads on copies of
the release layout (``dev``), or the whole flow at eight threads on the
integrated changes (``int``). Hold buffers are those of the tree stage, or of
the final layout where the row says so.

====  ================================================  =====================  ===========================
Run   Change                                            Hold buffers           Result
====  ================================================  =====================  ===========================
dev1  the four port gates, lead 22 ps                   1,762                  inputs 286; port to skid
                                                                               paths took the rest
dev2  also 74 gates of the skid registers, one by one   1,751                  port to skid1 and skid0
                                                                               paths padded instead
dev3  149 gates in three grades of lead                 3,550                  the rest of the LLR branch
                                                                               15 ps later, padded
dev4  skid gates off the tree, hung in runs of six      2,951                  LLR branch 17 ps later;
                                                                               HARQ ports 60 ps early at SS
dev5  skid gates on a copy of their branch gate         3,556                  HARQ ports 75 ps early at SS
int1  four port gates, lead 15 ps                       2,290 final            input 817, ``clk`` 1,343
int2  lead 22 ps, setup repaired to 25 ps               2,557 final            input 690, ``clk`` 1,728
int3  as int2, hold repaired with delay cells           1,731 final            input 443, ``clk`` 1,164
====  ================================================  =====================  ===========================

Moving only the port gates works as planned for the inputs, but the hold
need moves one register further, onto the port to skid register paths, which
are a single inverter or multiplexer deep. The skid registers sit behind the
LLR branch gate and a second gate of their own, so they can't share the port
registers' branch without changing what gates them. Moving their gates as
well pushes the need again, onto skid to SRAM and HARQ to pick paths, and
every buffer hung on a shared net of the LLR branch slows the 3,000 other
registers below it. With several of them the branch became 15 to 27 ps
later, and the whole padding grew. The HARQ port registers also need the
largest lead (about 33 ps at FF), and at SS a lead scales by about 1.6, which
the clocks check bounds at 44.4 ps (5% of the period).

The flow keeps int3: the four port gates 22 ps ahead at FF (15 to 24 ps
reached), and hold repaired with the kit's delay cells (HB1xp67 to HB4xp67),
which the cell bars keep out of every other repair. A delay cell replaces
two or three BUFx2, so the count fell where the need did not. With ideal
inputs in place of the assumed drivers, one input end (``scan_in`` into
``cdc.commit_acknowledge_sync``) stayed 2.4 ps under 0 at FF in the flow's
timing.

Not done
--------

A cause-level fix for the port to skid paths needs the skid registers on the
port registers' gate, which is an RTL change of the gating (an enable of the
skid registers under the port gate), or a useful-skew tree that the tree
builder can't build. Both were left for a later release.
