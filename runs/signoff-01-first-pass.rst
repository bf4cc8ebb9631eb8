First full sign-off run
=======================

The first ``make signoff`` rebuilt the design from an empty build folder to
a routed, filled GDS and ran every check of ``signoff run
signoff/clid.toml``. It ran on commit 49df36f with the clock-tree, routing,
fill and merge stages that were then being written (landed later with the
routing scripts), and took 47 minutes. Verdict: SIGNOFF FAIL, with 22 checks
passed and six failed.

Excerpt of the report::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    fail unread_input: ahb_htrans[0]
    FAIL  crossings    fail unlisted/func: 256 crossings with no [[crossing]] entry
    FAIL  ir           fail drop/VDD: 9.3599 % (at most 3), 65.5 mV at llr.gen_hold[2].u_hold.u_macro
                       fail drop/VSS: 6.3173 % (at most 3), 44.2 mV at llr.gen_hold[1].u_hold.u_macro
    FAIL  drc          fail gds/cells: 346406 cells differ between the GDS and the database
    FAIL  lvs          fail gds/cells: 346406 cells differ between the GDS and the database
    ERROR record       no runs/signoff.csv yet
    OPEN  sdc          scan_in and scan_out have no budget in mode func

Figures of the run:

==============================  ================
Figure                          Value
==============================  ================
Setup slack, SS / TT / FF       +34 / +159 / +209 ps
Hold slack, SS / TT / FF        +19 / +11 / +5 ps
Clock latency (SS), skew        261 ps, 61 ps
Clock-pin slew at TT            37 ps (limit 60)
Port skew                       27 ps
Router violations               0
Placed cells, utilization       50,149, 58.5%
Die                             126.6 x 177.1 um
Power at TT (sustained run)     76.6 mW, 51.4 mW of it in the macros
Static IR drop                  9.36% VDD, 6.32% VSS
Lines, branches covered         99.4%, 97.4%
Mutants caught                  96.7%, control 100%
==============================  ================

Each failing class and its plan:

- structure: ``ahb_htrans[0]`` is not read, because the slave serves SEQ and
  NONSEQ transfers alike. It is listed under ``[[allow]]`` with that reason
  (commit 845fb92).
- crossings: the handshake levels, the core status, the configuration and
  the counter snapshot had no ``[[crossing]]`` entry. Each now has its scheme
  and reason; the fabric's scan chain ports count from ``hclk``. Rerun on this
  layout: crossings and structure pass (commit 845fb92).
- ir: the worst drop sits at the hold-buffer row. The M8 straps over the logic
  were drawn 0.06 um wide, because the grid generator took any M8 shape as a
  blockage of the via stacks below it, and M9 was not denser over the row. The
  grid needs full-width M8 and M9 straps with the via cut pitches that the kit
  allows, and a denser pitch over the row.
- drc and lvs: the merged GDS did not hold the database's fill cells at their
  places, so the decks compared a different layout; the rule markers that
  follow come from that mismatch. The merge must stream the final database
  with its fill.
- record: the first passing figures are written with ``--record`` once the
  run is clean.

Also found by the project's own checks on this layout: 969 of the 978 clock
gates had their test enable tied low, so their flops did not shift (fixed in
the scan step, commit 4ae8c7f), and ``m_harq_tuser`` and ``m_harq_tlast``
were unknown after reset (fixed in the RTL, commit fa101ed).
