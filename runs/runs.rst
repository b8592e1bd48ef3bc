Runs
====

One row for each run that decided something. The figures are from the run's
own reports, at the slow corner unless stated.

===== ============================= ============ ========== ========= ======= ========= ===== ================
run   level and change              stage        WNS (ns)   TNS (ns)  hold    overflow  DRC   cell area (um2)
===== ============================= ============ ========== ========= ======= ========= ===== ================
001   both, first synthesis          synthesis    -0.71      -4.56     --      --        --    367,704 / 117,418
002   partition, placement           placement    +0.03      0         --      --        --    456,389
002   top, placement                 placement    +0.48      0         --      --        --    192,755
===== ============================= ============ ========== ========= ======= ========= ===== ================
