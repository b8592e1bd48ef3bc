Runs
====

One row for each run that decided something. The figures are from the run's
own reports, at the slow corner unless stated.

===== ============================== ============ ========== ========= ======= ========= ===== ================
run   level and change               stage        WNS (ns)   TNS (ns)  hold    overflow  DRC   cell area (um2)
===== ============================== ============ ========== ========= ======= ========= ===== ================
001   both, first synthesis          synthesis    -0.71      -4.56     --      --        --    367,704 / 117,418
002   partition, placement           placement    +0.03      0         --      --        --    456,389
002   top, placement                 placement    +0.48      0         --      --        --    192,755
003   partition, first full pass     GDS          +1.301     0         +0.129  0         0     473,270
003   top, first full pass           GDS          +1.107     0         +0.111  1 (a)     0     203,196
004   top, hub, Metal2 to Metal5     global route --         --        --      32,873    --    --
004   top, hub, diodes at the pins   global route --         --        --      4,852 (b) --    --
004   partition, hub arrangement     GDS          +1.132     0         +0.106  0         0     478,911
004   top, hub arrangement           GDS          +1.160     0         +0.104  4,852 (b) 0     201,974
005   partition, make signoff        sign-off     +1.020     0         +0.084  0         0     478,911
005   top, make signoff              sign-off     +1.041     0         +0.095  --        0     203,142
006   top of run 003, chip trial     chip trial   +1.393     0         +0.030  --        0     --
007   partition, make signoff        sign-off     +1.020     0         +0.084  0         0     478,911
007   top, make signoff, wire limit  sign-off     +0.552     0         +0.094  4,356 (b) 0     203,790
007   top of run 007, chip trial     chip trial   +0.688     0         +0.012  --        0     --
008   partition, release 187fb69     sign-off     +1.020     0         +0.084  0         0     478,911
008   top, release 187fb69           sign-off     +0.552     0         +0.094  4,356 (b) 0     203,790
009   top, arm 47.04, hub 255.84     global route --         --        --      1,456 (b) 0     --
009   top, arm 47.04, hub 249.60     global route --         --        --      1,305 (b) 0     --
009   top, regions in the east arm   global route --         --        --      16,499    --    --
009   top, east arm at 30% density   global route --         --        --      2,590 (c) --    --
010   partition, make signoff        sign-off     +1.265     0         +0.102  0         0     476,278
010   top, make signoff              sign-off     +1.107     0         +0.111  1,288 (b) 0     202,710
010   top of run 010, chip trial     chip trial   +1.876     0         +0.114  --        0     --
011   partition, release 4e720e7     sign-off     +1.265     0         +0.102  0         0     476,278
011   top, release 4e720e7           sign-off     +1.107     0         +0.111  1,288 (b) 0     202,710
012   partition, spares              sign-off     +1.247     0         +0.119  0         0     487,954
012   top, spares                    sign-off     +1.173     0         +0.102  1,878 (b) 0     208,184
012   partition, twos ECO            sign-off     +1.247     0         +0.119  0         0     487,954
012   top, twos ECO (frozen open)    sign-off     +1.173     0         +0.102  1,878 (b) 0     208,184
013   partition, candidate 2f5348b   sign-off     +1.247     0         +0.119  0         0     487,954
013   top, candidate 2f5348b         sign-off     +1.173     0         +0.102  1,878 (b) 0     208,184
014   partition, release 1c0b7e5     sign-off     +1.247     0         +0.119  0         0     487,954
014   top, release 1c0b7e5           sign-off     +1.173     0         +0.102  1,878 (b) 0     208,184
015   partition, kit vias, ECO       sign-off     +1.281     0         +0.121  0         0     489,159
015   top, kit vias, ECO margins     sign-off     +1.085     0         +0.094  2,528 (b) 0     207,783
015   top of release 1.2, new ECO    sign-off     +1.181     0         +0.104  1,878 (b) 0     208,533
016   partition, release 57d9317     sign-off     +1.281     0         +0.121  0         0     489,159
016   top, release 57d9317           sign-off     +1.075     0         +0.093  2,565 (b) 0     207,582
016   partition, 64 lags             sign-off     +1.328     0         +0.100  0         0     566,203
016   top, 64 lags                   sign-off     +1.114     0         +0.105  667 (b)   0     209,220
016   top of 64 lags, chip trial     chip trial   +1.339     0         +0.190  --        0     --
016   top of run 016, chip trial     chip trial   +1.291     0         -0.038  --        0     --
017   top, input hold 0.15 ns        sign-off     +0.876     0         +0.106  --        0     209,906
017   top, 64 lags, arm 42.00 um     global route --         --        --      4,371 (d) --    --
017   partition, release b0d81a3     sign-off     +1.281     0         +0.121  0         0     489,159
017   top, release b0d81a3           sign-off     +0.775     0         +0.110  2,870 (b) 0     209,423
017   partition, 64 lags             sign-off     +1.328     0         +0.100  0         0     566,203
017   top, 64 lags                   sign-off     +1.093     0         +0.125  663 (b)   0     209,367
017   top of 64 lags, chip trial     chip trial   +1.129     0         +0.178  --        0     --
017   top of run 017, chip trial     chip trial   +0.868     0         +0.088  --        0     --
018   top, 64 lags, arm 47.04 um     global route --         --        --      1,738 (b) --    --
018   partition, release 506307e     sign-off     +1.281     0         +0.121  0         0     489,159
018   top, release 506307e           sign-off     +0.775     0         +0.110  2,870 (b) 0     209,423
018   partition, 64 lags             sign-off     +1.281     0         +0.115  0         0     568,040
018   top, 64 lags, arm 43.68 um     sign-off     +0.986     0         +0.090  4,485 (b) 0     209,687
018   top of 64 lags, chip trial     chip trial   +0.777     0         +0.400  --        0     --
018   top of run 018, chip trial     chip trial   +0.868     0         +0.088  --        0     --
019   partition, release dd40fe9     sign-off     +1.281     0         +0.121  0         0     489,159
019   top, release dd40fe9           sign-off     +1.026     0         +0.112  2,199 (b) 0     207,702
019   partition, 64 lags             sign-off     +1.281     0         +0.115  0         0     568,040
019   top, 64 lags                   sign-off     +1.090     0         +0.107  2,952 (b) 0     208,710
019   top of 64 lags, chip trial     chip trial   +1.173     0         +0.407  --        0     --
019   top of run 019, chip trial     chip trial   +1.052     0         +0.133  --        0     --
===== ============================== ============ ========== ========= ======= ========= ===== ================

Setup and hold of run 003 are from the flow's final report on its own
parasitics, hold at the fast corner. (a) one global-routing edge over its
derated capacity, with free tracks, and no violation after detailed routing.
(b) tracks over the derated capacity after global routing, 4,118 of them along
the east arm, and no violation after detailed routing. Run 005 gives the
whole sign-off runs' own figures: the partition passed, the top failed on two
slews and a chain end (run record). Run 007 gives the whole sign-off runs'
figures too, both ``SIGNOFF PASS``; its trial row gives the port paths of the
chip trial.
(c) the stage's repair then stopped with 17,202 tracks over. Run 009 judged
three attempts on the arm at global routing (run record); run 010 is the
whole make signoff of the taller arm with the planned reset trees.
Run 012 added the spare cells and the two's complement variant; the
variant's top failed only its frozen check, which can't compare the top's
unchanged layout with itself. Run 013 is the release's make signoff on
commit 2f5348b with that item open on a ``tool:`` row, which CI failed in the
floorplan check's projection of the placed partition; run 014 is the release
run on commit 1c0b7e5. The whole sign-off runs of each run are in its record.
Run 015's rows come from sign-off's electrical and timing groups alone, on
the via resistance of the kit and the design-rule margins of the ECO.
Run 016 is the release run of 1.3 on commit 57d9317, both the released
design and the 64-lag derivative, whose rows say "64 lags".
Run 017 is the release run of 1.3 on commit b0d81a3, with the input ports'
hold margin of 0.1 ns; its first row is the stopped first release run on
commit 5afb1f4 with a margin of 0.15 ns, whose top held 56.04% of its free
core, and its second the derivative's top with a lower arm on that commit's
flow. (d) global routing failed with 33 gcell edges short of tracks.
Run 018 is the release run of 1.3 on commit 506307e, with the derivative's
narrower hub and lower arm; its first row is a build of commit 2f56639's
flow with the derivative's narrower hub and its arm at 47.04 um. Its released design is run 017's, byte for byte.
Run 019 is the release run of 1.4 on commit dd40fe9, with the register port
and the reset crossings of the top mended; its partitions' figures are run
018's.
``runs/signoff.csv`` holds the figures that the sign-off command wrote with
``--record`` on the runs of run 019, and the ``signoff-*.txt`` files the check
lines of each of its configurations.
