Runs
====

Each row is a run that decided something. Its record is the file named in the
first column. Setup figures are at the SS corner in ps, hold at the worst
corner; area is standard-cell area without the macros. DRC counts the
router's violations.

======================================  ===========  =====  =====  ====  ========  ===  ==========
Run                                     Stage        WNS    TNS    Hold  Overflow  DRC  Area um2
======================================  ===========  =====  =====  ====  ========  ===  ==========
synth-01-first-count (NUM_CMUL 10)      synthesis    +77    0      n/a   n/a       n/a  5,920
synth-01-first-count (NUM_CMUL 5)       synthesis    +31    0      n/a   n/a       n/a  5,520
place-01-vt (RVT read, edf0397)         placement    -27    -147   -8    n/a       n/a  6,808
place-01-vt (LVT and SLVT, f548bc7)     placement    +11    0      n/a   n/a       n/a  6,808
signoff-01-first-pass (49df36f)         sign-off     +34    0      +5    0         0    7,291
signoff-02-clean-pass (c134204)         sign-off     +37    0      +5    0         0    7,221
route-01-hold-trials (trial 7)          route        +40    0      +5    0         0    6,994
signoff-03-hold-repair (e0432fd)        sign-off     +49    0      +3    0         0    6,994
signoff-04-release-bars (6c7065a)       sign-off     +49    0      +3    0         0    6,994
signoff-05-release (6bf80df)            sign-off     +49    0      +4    0         0    6,999
shift-01-scan-enable (4 threads)        sign-off     +38    0      +3    0         0    n/a
vt-01-recovery (4 threads, RVT)         sign-off     +30    0      +2    0         0    n/a
clock-01-port-registers (int3)          route        +45    0      +6    0         0    n/a
signoff-06 (c14b8ac), in signoff-08     sign-off     +34    0      +4    0         0    7,009
signoff-07 (fb3cd01), in signoff-08     sign-off     +33    0      +5    0         0    7,007
signoff-08-release-1.1 (484b25d)        sign-off     +33    0      +5    0         0    7,007
eco-01-quiet-groups (signoff-09, ECO)   ECO          +33    0      +5    0         0    7,007
signoff-10, in eco-01-quiet-groups      sign-off     +33    0      +5    0         0    7,007
grade-01-first-layout (ab549df)         route        +4     0      +6    119       0    7,131
signoff-11, in grade-01-first-layout    sign-off     +4     0      +3    0         0    7,131
signoff-12-release-1.3 (261c181)        sign-off     +4     0      +3    0         0    7,131
wide-01-first-layout (1cf59db)          route        +33    0      +6    0         0    7,067
signoff-13, in wide-01-first-layout     sign-off     +33    0      +5    0         0    7,067
signoff-14, in wide-01-first-layout     sign-off     +33    0      +5    0         0    7,068
signoff-15-release-1.4 (15eeb59)        sign-off     +33    0      +5    0         0    7,068
signoff-16-release, stopped (cfba287)   make         n/a    n/a    n/a   n/a       n/a  n/a
signoff-16-release, clid (45890f2)      sign-off     +33    0      +5    0         0    7,007
signoff-16-release, clid_eco1           sign-off     +33    0      +5    0         0    7,007
signoff-16-release, clid_1250           sign-off     +4     0      +3    0         0    7,131
signoff-16-release, clid_wide           sign-off     +33    0      +5    0         0    7,068
clock-02-wide (layout 2)                route        +33    0      +6    0         0    6,983
clock-02-wide (layout 3)                route        +33    0      +6    0         0    7,058
clock-02-wide (layout 4)                route        +33    0      +6    0         0    7,030
clock-02-wide (layout 5, c6b118e)       route        +33    0      +5    0         0    7,017
signoff-17, in clock-02-wide            sign-off     +37    0      +3    0         0    7,017
clock-02-grade (layout 3)               route        +30    0      +6    0         0    7,159
clock-02-grade (layout 4, c6b118e)      route        +21    0      +6    0         0    7,163
clock-02-grade (layout 5)               route        +18    0      +6    0         0    7,169
signoff-18, in clock-02-grade           sign-off     +26    0      -1    0         0    7,145
clock-02-grade (layout 6, 9ccac77)      route        +21    0      +8    0         0    7,174
signoff-19, in clock-02-grade           sign-off     +25    0      +2    0         0    7,157
power-01-clock-tree (grade A)           route        +13    0      +8    0         0    7,145
power-01-clock-tree (grade B)           route        +23    0      +7    0         0    7,137
power-01-clock-tree (grade B, slack)    sign-off     +22    0      +3    n/a       n/a  7,137
power-01-clock-tree (grade C)           route        +28    0      +8    0         0    7,210
power-01-clock-tree (grade D)           route        +15    0      +8    0         0    7,128
power-01-clock-tree (grade D, slack)    sign-off     +21    0      +2    n/a       n/a  7,128
power-01-clock-tree (grade E)           route        +14    0      +8    0         0    7,152
power-01-clock-tree (grade E, slack)    sign-off     +20    0      -0.3  n/a       n/a  7,152
power-01-clock-tree (wide A)            route        +33    0      +6    0         0    7,011
power-01-clock-tree (wide B)            route        +33    0      +6    0         0    6,984
power-01-clock-tree (wide B, slack)     sign-off     +33    0      +3    n/a       n/a  6,984
power-01-clock-tree (wide C)            route        +33    0      +6    0         0    7,039
signoff-20-release, clid (42b8b46)      sign-off     +33    0      +5    0         0    7,007
signoff-20-release, clid_eco1           sign-off     +33    0      +5    0         0    7,007
signoff-20-release, clid_1250           sign-off     +25    0      +2    0         0    7,157
signoff-20-release, clid_wide           sign-off     +37    0      +3    0         0    7,017
signoff-21, in power-01-clock-tree      sign-off     +22    0      +3    0         0    7,120
repair-01, clid_1250 (14cd1da)          sign-off     +25    0      +5    0         0    7,342
repair-01, clid with the 1.5 tree        route        +33    0      +6    0         0    n/a
signoff-22, in repair-01 (d3c8d7a)      sign-off     +36    0      +1    0         0    7,076
signoff-23, in repair-01, clid_eco1     sign-off     +36    0      +2    0         0    7,076
signoff-24, in repair-01, clid_1250     sign-off     +9     0      +6    0         0    7,337
signoff-25, in repair-01, clid_wide     sign-off     +11    0      +4    0         0    7,319
signoff-26, in repair-01 (bde1cc9)      sign-off     +8     0      +5    0         0    7,338
repair-01, clid_wide (bde1cc9 flow)      route        +32    0      +6    0         0    n/a
repair-01, clid_wide (gate buffers)     sign-off     +23    0      +3    n/a       n/a  n/a
signoff-27, in repair-01 (a184e68)      sign-off     +25    0      +4    0         0    7,152
repair-01, clid_wide DRC seeds 1-16     DRC          n/a    n/a    n/a   n/a       0    n/a
repair-01, clid_1250 DRC seeds 1-14     DRC          n/a    n/a    n/a   n/a       0    n/a
signoff-28-release, first, stopped      sign-off     n/a    n/a    n/a   n/a       n/a  n/a
signoff-28-release, clid (7fa72a0)      sign-off     +36    0      +1    0         0    7,076
signoff-28-release, clid_eco1           sign-off     +36    0      +2    0         0    7,076
signoff-28-release, clid_1250           sign-off     +8     0      +5    0         0    7,338
signoff-28-release, clid_wide           sign-off     +25    0      +4    0         0    7,152
repair-02, clid_wide (48 spare groups)  route        +33    0      +6    0         0    n/a
repair-02, clid (tree of release 1.1)   route        +33    0      +6    0         0    n/a
repair-02, clid (slew target)           route        +33    0      +6    0         0    n/a
repair-02, release build, refused       make         n/a    n/a    n/a   n/a       n/a  n/a
signoff-29, in repair-02 (c047307)      sign-off     +16    0      +6    0         0    7,326
signoff-30, in repair-02 (c047307)      sign-off     +33    0      +4    0         0    7,188
signoff-31, in repair-02 (c047307)      sign-off     +36    0      +3    0         0    7,196
signoff-32, in repair-02 (c047307)      sign-off     +35    0      +3    0         0    7,196
signoff-33-release, clid (e2f972f)      sign-off     +36    0      +3    0         0    7,196
signoff-33-release, clid_eco1           sign-off     +35    0      +3    0         0    7,196
signoff-33-release, clid_1250           sign-off     +16    0      +6    0         0    7,326
signoff-33-release, clid_wide           sign-off     +33    0      +4    0         0    7,188
repair-03, clid_eco1 rewire stopped     ECO          n/a    n/a    n/a   n/a       n/a  n/a
repair-03, clid_1250 first sign-off     sign-off     -7     -8     +6    0         0    7,395
repair-03, clid_1250 (budgets read)     sign-off     -3     -3     +7    n/a       n/a  n/a
repair-03, clid_1250 (setup margin 6)   route        +0.5   0      +8    0         0    n/a
signoff-34, in repair-03 (73f04c1)      sign-off     +7     0      +6    0         0    7,394
signoff-35, in repair-03 (73f04c1)      sign-off     +35    0      +5    0         0    7,217
signoff-36, in repair-03 (73f04c1)      sign-off     +35    0      +4    0         0    7,217
signoff-37, in repair-03 (73f04c1)      sign-off     +38    0      +5    0         0    7,185
signoff-38-release, clid (94b56fb)      sign-off     +35    0      +5    0         0    7,217
signoff-38-release, clid_eco1           sign-off     +35    0      +4    0         0    7,217
signoff-38-release, clid_1250           sign-off     +7     0      +6    0         0    7,394
signoff-38-release, clid_wide           sign-off     +38    0      +5    0         0    7,185
======================================  ===========  =====  =====  ====  ========  ===  ==========
