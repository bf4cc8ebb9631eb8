Huancayo-CLID interface specification
=====================================

This page gives what is seen at the ports and registers of ``clid``. The
function behind them is in the Huancayo-CLID specification. Every streaming
interface follows AXI4-Stream: a beat is taken in a cycle in which valid and
ready are both high on the rising edge of ``clk``. Every input is driven by a
BUFx2_ASAP7_75t_L and every output drives 4 fF.

Ports
-----

Core streams, on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  ==========================================
Port                 Dir    Width  Meaning
===================  =====  =====  ==========================================
``s_iq_tvalid``      in     1      RE-vector valid
``s_iq_tready``      out    1      low only in reset and memory clear, and in
                                   the cycle after a taken RE-vector when
                                   ``NUM_CMUL`` is below 10
``s_iq_tdata``       in     128    antenna *a*: I at [32a+15:32a], Q at
                                   [32a+31:32a+16], 16-bit two's complement
``s_iq_tuser``       in     12     tag: {carrier[1:0], symbol[3:0],
                                   subband[5:0]}
``s_iq_tlast``       in     1      last RE-vector of a burst
``s_llr_tvalid``     in     1      LLR beat valid
``s_llr_tready``     out    1      low in reset, memory clear, while the
                                   hold buffer is full, and while the held
                                   beats belong to seven groups
``s_llr_tdata``      in     256    32 int8 LLRs, lane *k* at [8k+7:8k]
``s_llr_tuser``      in     12     tag of the beat's group
``s_llr_tlast``      in     1      last LLR beat of the group
``s_harq_tvalid``    in     1      old-LLR beat valid
``s_harq_tready``    out    1      low in reset and memory clear, and
                                   while three old-LLR beats wait for
                                   their release
``s_harq_tdata``     in     256    32 int8 old LLRs, lanes as ``s_llr``
``s_harq_tuser``     in     12     tag of the LLR beat that it belongs to
``m_harq_tvalid``    out    1      result beat valid
``m_harq_tready``    in     1      result taken
``m_harq_tdata``     out    256    32 int8 results, lanes as ``s_llr``
``m_harq_tuser``     out    12     tag of the result's group
``m_harq_tlast``     out    1      ``s_llr_tlast`` of the result's LLR beat
``m_mask_valid``     out    1      mask valid
``m_mask_ready``     in     1      mask taken
``m_mask_data``      out    64     bit *b* set: subband *b* weighted below 8
``m_mask_carrier``   out    2      carrier of the mask
``m_mask_symbol``    out    4      symbol of the mask
===================  =====  =====  ==========================================

Fabric, on ``hclk``
~~~~~~~~~~~~~~~~~~~

AHB-Lite slave, 32-bit data, 12-bit byte address.

=====================  =====  =====  ========================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ========================================
``ahb_hsel``           in     1      slave selected
``ahb_haddr``          in     12     byte address
``ahb_htrans``         in     2      IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``         in     1      write
``ahb_hsize``          in     3      transfer size; only word (2) is served
``ahb_hwdata``         in     32     write data, one cycle after the address
``ahb_hready``         in     1      previous transfer complete on the bus
``ahb_hreadyout``      out    1      this slave's transfer complete
``ahb_hrdata``         out    32     read data
``ahb_hresp``          out    1      ERROR when high
=====================  =====  =====  ========================================

Clocks, resets and test, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  ===============================================
Port            Dir    Width  Meaning
==============  =====  =====  ===============================================
``clk``         in     1      core clock, 1.125 GHz
``hclk``        in     1      fabric clock, 400 MHz, asynchronous to ``clk``
``rst_n``       in     1      core reset, low active, asynchronous assertion
``hresetn``     in     1      fabric reset, low active, synchronous to ``hclk``
``scan_en``     in     1      scan shift enable; test enable of every clock
                              gate
``test_mode``   in     1      passes ``rst_n`` straight to the core in test
``scan_in``     in     16     scan chain inputs
``scan_out``    out    16     scan chain outputs
==============  =====  =====  ===============================================

In functional mode hold ``scan_en`` and ``test_mode`` low.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so every
port is registered next to its pins.

==================================  =======  ================================
Ports                               Clock    Delay outside the block
==================================  =======  ================================
``s_iq_*``                          clk      320 ps
``s_llr_*``                         clk      355 ps
``s_harq_*``, ``m_harq_*``          clk      445 ps
``m_mask_*``                        clk      400 ps
``ahb_*``, ``hresetn``              hclk     1.0 ns
every port in scan shift            both     20% of the 5 ns shift period
==================================  =======  ================================

Registers
---------

Only aligned word accesses are served. A transfer with another size, to an
address that is not a multiple of 4, or to an address that the table does not
list, gets a two-cycle ERROR response and changes nothing. A write to a
read-only register completes with OKAY and changes nothing. Reserved bits read
0 and ignore writes. ``ahb_hrdata`` is 0 outside the data phase of a read.

======  ====================  ====  ==========  ============================================
Offset  Name                  Type  Reset       Fields
======  ====================  ====  ==========  ============================================
0x000   ``ID``                RO    0x434C4944  block identifier
0x004   ``VERSION``           RO    see fields  [15:8] ``NUM_CMUL``, [7:0] revision of the
                                                detector rule, 1 or 2
0x008   ``CTRL``              WO    0           [0] ``COMMIT``, [1] ``SNAPSHOT``; reads 0
0x00C   ``STATUS``            RO    see fields  [0] ``COMMIT_BUSY``, [1] ``SNAPSHOT_BUSY``,
                                                [2] ``CORE_READY``
0x010   ``SHIFT``             RW    0x00008888  [4c+3:4c] shift of carrier *c*, 0 to 15
0x014   ``DIST_THRESHOLD``    RW    0x40404040  [8c+7:8c] distance threshold of carrier *c*,
                                                in 1/256
0x018   ``ENERGY_THRESHOLD``  RW    0x30303030  [8c+7:8c] energy threshold of carrier *c*,
                                                in 1/16
0x01C   ``WEIGHT_TABLE``      RW    0x01234688  [4n+3:4n] weight for counter *n*; above 8
                                                stored as 8
0x020   ``LEARN``             RW    0x00000003  [2:0] ``SHIFT``, learning shift; [11:8]
                                                ``RELEARN``, one bit per carrier
0x040   ``COUNT_GROUPS``      RO    0           [15:0] groups decided, [31:16] groups
                                                flagged
0x044   ``COUNT_FRAMING``     RO    0           [15:0] malformed groups, [31:16]
                                                ``COUNT_LATE``, beats released with weight 0
0x048   ``COUNT_DROPS``       RO    0           [15:0] ``COUNT_MASK_DROP``, [31:16]
                                                ``COUNT_WEIGHT_DROP``
0x04C   ``COUNT_DISCARDS``    RO    0           [15:0] ``COUNT_LLR_DISCARD``, [31:16]
                                                ``COUNT_HARQ_DISCARD``
======  ====================  ====  ==========  ============================================

``LEARN.RELEARN`` reads back the bits that wait for the next commit. A write
to ``LEARN`` replaces them like any other field. They are cleared when that
commit starts, and the core marks those carriers for relearning when it
arrives.

``VERSION[7:0]`` reads 1 on release 1.1 parts and 2 on release 1.2 parts.
The two revisions differ only for a quiet group, a well-formed group whose
trace is 0. Revision 2 decides it as clean and leaves its baseline entry as
it is (Huancayo-CLID specification, section Detector), and ``COUNT_GROUPS``
counts it as decided and not flagged. The ports, their timing and every
other field are the same under both revisions. What differs follows from
the decisions of quiet groups: their weights and mask bits, the flagged
count in ``COUNT_GROUPS[31:16]``, and through the counters and baselines the
weights of later groups.

``STATUS.CORE_READY`` is high when the core is out of reset and its memory
clear is done. It follows the core with a delay of two or three ``hclk``
cycles. After ``hresetn`` it reads 0 for up to two ``hclk`` cycles.

The counter registers hold the last snapshot (``CTRL.SNAPSHOT``). Each counter
stops at 65,535 and is cleared only by ``rst_n``.

Where requests meet
-------------------

=========================================  ==================================
Case                                       Outcome
=========================================  ==================================
Baseline read and write-back in one cycle  read first, write in the next
                                           cycle
Counter word of consecutive subbands       previous write lands before the
                                           next read
Hold buffer read and write at one entry    never: an entry is read only after
                                           the cycle of its write
Configuration write while a commit is in   waits with ``ahb_hreadyout`` low
flight and the core is out of reset        until ``COMMIT_BUSY`` clears
Configuration write during a core reset    completes at once; the automatic
                                           commit carries it
``CTRL.COMMIT`` while a commit is in       completes at once; runs after the
flight                                     one in flight
``CTRL.COMMIT`` and ``CTRL.SNAPSHOT`` in   both run, on their own handshakes
one write
Commit arriving in mid-group               takes effect at the next group
                                           start
AHB access while the core is in reset      completes; commit and snapshot
                                           wait for the core
``s_iq`` beat in reset or memory clear     not taken (``s_iq_tready`` low)
Weight FIFO full, new weight               oldest entry removed, counted
Weight FIFO empty, oldest beat decided     beat released with weight 0,
                                           counted
Hold buffer full, or seven groups held     ``s_llr_tready`` low
Mask buffer full, new mask                 new mask dropped, counted
``m_harq`` buffer full                     release waits
``s_harq`` beat with another tag           discarded, counted
=========================================  ==================================
