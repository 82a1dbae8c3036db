Runs
====

One row for each run that decided something. Slack is the worst over the
clocks at the slow corner (hold at the fast corner), in ps. Area is the
standard-cell area without taps, fill and macros. The record of each run is
the file named in the first column.

======================================  =======  ============  =======  =====  =====  ========  =====  ========
Run                                     Commit   Stage         WNS      TNS    Hold   Overflow  DRC    Area um2
======================================  =======  ============  =======  =====  =====  ========  =====  ========
r01 depth 8, electrical repair only     602e7d2  placement     -58.7    -779   n/a    n/a       n/a    8,257
r01 depth 10, electrical repair only    602e7d2  placement     -2.6     -3.6   n/a    n/a       n/a    8,293
r01 depth 10, setup repair              b71957a  placement     +36.9    0      n/a    n/a       n/a    n/a
r02 first routed pass                   f92602e  GDS           +64.8    0      +4.2   0         0      9,403
r03 whole sign-off, first               ad522e1  sign-off      +71.0    0      +6.5   0         8,814  9,474
r03 whole sign-off, PASS                a0fe1e8  sign-off      +53.3    0      +8.6   0         0      9,388
r04 frozen outline, pins, 70 ps slew    fd31c54  layout only   +84.2    0      +1.9   0         0      9,528
r04 hold ECO stage, working build       a77e29b  sign-off      +84.2    0      +9.2   0         0      9,531
r04 make signoff, clean checkout        ab9acbf  sign-off      +84.2    0      +9.2   0         0      9,531
r05 hand-off run (RTL and netlists)     a77e29b  bench         n/a      n/a    n/a    n/a       n/a    n/a
r06 functional ECO, layout only         0e422d3  layout only   +68.2    0      +11.0  0         0      n/a
r06 restart run, release 1.0 RTL        5626229  bench         n/a      n/a    n/a    n/a       n/a    n/a
r06 make signoff, clean checkout        b5b7966  sign-off      +84.2    0      +9.3   0         0      9,532
r07 baseline power, release 1.1         04eb663  power only    n/a      n/a    n/a    n/a       n/a    9,532
r07 attempt 1, gates at the tap         none     layout only   +42.4    0      +11.0  0         0      8,877
r07 attempt 2, hold after routing       fa42c71  sign-off      +80.8    0      +5.9   0         0      8,933
r07 attempt 3, gates beside the macros  e7b8ce6  sign-off      +62.1    0      +6.8   0         0      8,821
r07 make signoff, clean checkout        fbb0bbf  sign-off      +62.1    0      +6.8   0         0      8,821
r08 baseline, release 1.2 at 58G        1dceea0  timing only   -17.0    -41    +6.8   n/a       n/a    8,821
r08 trial, 8 ps hold aim, no spares     none     timing only   +10.9    0      +6.1   0         n/a    8,816
r08 attempt 1, periods rounded up       e4f72fb  stopped       n/a      n/a    n/a    0         n/a    n/a
r08 attempt 2, working build            d211998  sign-off      +52.5    0      +7.7   0         0      8,828
r08 make signoff, clean checkout        4222f5a  sign-off      +52.5    0      +7.7   0         0      8,828
r09 layout 1, reads in each group       5688bc7  sign-off (a)  +52.5    0      +7.6   0         0      8,828
r09 layout 2, g20's flops on leaf 2     none     timing only   +52.5    0      +6.3   0         n/a    8,828
r09 layout 3, working build             8abeb72  sign-off (b)  +52.5    0      +7.7   0         0      8,828
r09 layout 3, patience 10               b9e2994  sign-off      +52.5    0      +7.7   0         0      8,828
r09 layout 3, --release, patience 10    67a4055  release run   +52.5    0      +7.7   0         0      8,828
r09 make signoff, clean checkout        67a4055  sign-off      +52.5    0      +7.7   0         0      8,828
r10 trial 1, no 256x128 macro derate    none     layout only   +91.4    0      +10.0  0         n/a    n/a
r10 trial 2, hold aim 10 ps             none     sign-off (c)  +54.7    0      +7.3   0         0      8,881
r10 final, hold aim 12 ps, --record     bbeabad  sign-off      +54.7    0      +9.0   0         0      8,901
r10 final, --release                    fa5dd7b  release run   +54.7    0      +9.0   0         0      8,901
r10 make signoff, clean checkout (d)    bbeabad  sign-off      +54.7    0      +9.0   0         0      8,901
r11 release 1.0, record run             e4d9170  sign-off      +84.2    0      +9.2   0         0      9,531
r11 release 1.1, record run             e4d9170  sign-off      +84.2    0      +9.3   0         0      9,532
r11 release 1.2, record run             e4d9170  sign-off      +62.1    0      +6.8   0         0      8,821
r11 release 1.3, record run             e4d9170  sign-off      +52.5    0      +7.7   0         0      8,828
r11 release 1.4, record run             e4d9170  sign-off      +52.5    0      +7.7   0         0      8,828
r11 release 1.5, record run             e4d9170  sign-off      +54.7    0      +9.0   0         0      8,901
r11 1.5 trial, aim 45, pad beyond 50    none     hold stage    +55.7    0      +12.0  0         n/a    n/a
r11 1.5 trial, aim 50, pad beyond 55    none     hold stage    +22.7    0      +12.0  0         n/a    n/a
r12 move-back bench, fault runs         7f3505c  bench         n/a      n/a    n/a    n/a       n/a    n/a
r12 make signoff, clean checkout (e)    7f3505c  sign-off      +62.1    0      +6.8   0         0      8,821
======================================  =======  ============  =======  =====  =====  ========  =====  ========

(a) Every check but the equivalence check, which was stopped when layout 3
replaced the layout. (b) ``SIGNOFF OPEN``: the equivalence check undecided
at patience 3, as listed then. (c) ``SIGNOFF FAIL`` on the frozen check,
which lacked release 1.2's macro view, and on the record, which had no rows
yet. (d) Release 1.3's and 1.4's chain was run again in the same build after
an out-of-memory kill (R10, Clean run). (e) All six releases passed, and the
row gives release 1.2's figures (the others are in R12). Release 1.5's chain
was run again alone in the same build after an out-of-memory kill.
