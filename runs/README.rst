Runs
====

One row for each run of the flow that decided something. Slack is the worst setup (WNS) and hold slack in ``func``
at the slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.4 ns setup uncertainty, from placement parasitics where
the stage is placement. Area is the standard-cell area after the stage, without fill, taps and SRAMs. A dash is a
figure that the run did not produce; "void" is one read on parasitics that missed nets (record release-3).

=========  =========  ======================  ========  ==========  ==========  =========  ========  ======  ============
run        commit     stage reached           cells     WNS (ns)    TNS (ns)    hold (ns)  overflow  DRC     area (um2)
=========  =========  ======================  ========  ==========  ==========  =========  ========  ======  ============
synth-2    22a6a8a    synthesis, LANES = 2    72,502    --          --          --         --        --      413,498
synth-3    0c7ff6b    synthesis, LANES = 3    81,197    --          --          --         --        --      456,198
place-1    22a6a8a    detailed placement      --        -0.42       -2.40       +0.47      10        --      --
place-2    b18e726    global placement        --        --          --          --         --        --      --
place-3    dd1af9d    detailed placement      73,774    +1.16       0.00        +0.45      --        --      --
ci-1       3c105e6    global placement        --        --          --          --         --        --      --
ci-2       0fe1a7a    global placement        --        --          --          --         --        --      --
ci-3       b0c09d8    global placement        --        --          --          --         --        --      --
cts-1      dd1af9d    clock tree              --        +0.01       0.00        -0.07 ff   --        --      --
grt-1      dd1af9d    global route, stopped   --        --          --          --         no end    --      --
cts-2      ec546e6    clock tree, own step    --        +0.38       0.00        +0.01 ff   --        --      --
cts-3      c44b362    clock tree, flow        --        +0.38       0.00        +0.08 ff   --        --      --
grt-2      c44b362    global route (test)     --        --          --          --         247       --      --
place-4    5d137f7    detailed placement      --        +0.72       0.00        +0.46      --        --      --
cts-4      5d137f7    clock tree, flow        --        +0.05       0.00        +0.07 ff   --        --      --
grt-3      5d137f7    global route, stopped   --        --          --          --         0         --      --
grt-4      5d137f7    global route            --        +0.00       0.00        +0.06      0         --      --
grt-5      5d137f7    global route (test)     --        --          --          --         0         --      --
route-1    5d137f7    detailed route, stop    --        --          --          --         0         57,404  --
grt-6      d54d46e    global route, failed    --        --          --          --         7,612     --      --
grt-7      a9d6aeb    global route, failed    --        --          --          --         339       --      --
place-5    a9d6aeb    detailed placement      --        +0.24       0.00        +0.45      --        --      --
cts-5      a9d6aeb    clock tree, flow        --        +0.10       0.00        +0.04 ff   --        --      --
grt-8      a9d6aeb    global route, failed    --        --          --          --         2,485     --      --
place-6    949fc8a    detailed placement      --        -2.21       -12.10      +0.44      --        --      --
cts-6      949fc8a    clock tree, flow        --        -0.20       -0.22       +0.09 ff   --        --      --
grt-9      949fc8a    global route, failed    --        --          --          --         404       --      --
grt-10     5d137f7    global route (test)     --        --          --          --         138       --      --
route-2    5d137f7    detailed route, stop    --        --          --          --         0         17,765  --
place-7    e6b304d    detailed placement      --        +0.57       0.00        +0.45      --        --      --
cts-7      e6b304d    clock tree, flow        --        +0.08       0.00        +0.06 ff   --        --      --
grt-11     e6b304d    global route            --        +0.00       0.00        +0.10 ff   0         --      --
route-3    e6b304d    detailed route, stop    --        --          --          --         0         1,862   --
route-4    608f2d8    detailed route, stop    --        --          --          --         0         10,940  --
hot-1      608f2d8    detailed place, failed  --        --          --          --         --        --      --
route-5    a2a938e    detailed route, stop    --        --          --          --         0         335     --
route-6    3812960    final, GDS, sign-off    --        -1.30       -9.51       -0.01 ff   0         2,439   --     
cts-8      8e260b1    clock tree, flow        --        --          --          --         --        --      --
grt-12     8e260b1    global route            --        +0.18       0.00        +0.25      0         --      --
grt-13     8e260b1    global route (test)     --        --          --          --         0         --      --
grt-14     8e260b1    global route (test)     --        --          --          --         0         --      --
grt-15     8e260b1    global route (test)     --        -5.35       -561.93     +0.24      0         --      --
grt-16     8e260b1    global route, failed    --        --          --          --         11,447    --      --
route-7    8e260b1    final, GDS, sign-off    --        -0.84       -9.75       +0.04 ff   0         310     547,820
place-8    23f136c    detailed placement      --        --          --          --         --        --      --
grt-17     23f136c    global route            --        +0.09       0.00        +0.41      0         --      --
route-8    8f89df6    final, GDS, sign-off    --        -1.23       -7.50       +0.05 ff   0         0       557,930
eco-2      ae89c90    ECO stage (test)        --        +0.05       --          +0.05      0         52      --
eco-3      c6cdf8c    ECO stage, part         --        --          --          --         --        --      --
ck-1       ae89c90    clock tree (test)       --        --          --          --         --        --      --
ck-2       ae89c90    clock tree (test)       --        --          --          --         --        --      --
ck-3       ae89c90    clock tree, stopped     --        --          --          --         --        --      --
ck-4       ae89c90    clock tree (test)       --        --          --          --         --        --      --
release-1  b38ccba    make signoff, GDS       --        -1.23       -7.50       +0.05 ff   0         0       557,930
ant-3      d8bfcbf    antenna round, GDS      --        -1.22       -6.98       +0.04 ff   0         0       559,057
eco-5      ae89c90    ECO and round, GDS      --        -1.60       -79.98      --         0         0       --
release-2  49ae9fd    make signoff, GDS       --        -1.18       -5.94       +0.04 ff   0         0       559,057
c1         49ae9fd    clock tree (test)       --        --          --          --         --        --      --
gx1        49ae9fd    second repair, GDS      --        -1.19       -10.47      +0.04 ff   0         0       563,960
rc-1       83acbbc    final report (test)     --        -1.18       -5.94       +0.34      --        --      --
synth-4    8cf281a    synthesis, 4 mappings   73,774    --          --          --         --        --      417,260
place-9    8cf281a    detailed placement      --        +0.35       0.00        +0.45      --        --      --
cplan-1    8c946e4    clock tree, own plan    --        +0.17       0.00        +0.10 ff   --        --      --
fp-1       9a19c55    detailed placement      --        -0.19       -0.19       +0.46      --        --      --
fp-2       9a19c55    global route, failed    --        -0.83       -2.2        --         --        --      --
fp-3       3434879    global route            --        -0.32       -1.14       -0.87      0         --      --
release-3  891202a    make signoff, GDS       --        void        void        void       0         0       536,580
rel3n      891202a    sign-off, nets renamed  --        +0.45       0.00        +0.08 ff   0         0       536,580
release-4  44915d2    antenna rounds, stop    --        --          --          --         0         0       --
release-5  93cb7d4    make signoff, views     --        +0.446      0.00        +0.084 ff  0         0       536,682
cts-g3     44915d2    clock tree hook only    --        --          --          --         --        --      --
cts-r0     44915d2    clock tree hook only    --        --          --          --         --        --      --
cts-bal-1  44915d2    clock tree hook only    --        --          --          --         --        --      --
cts-bal-2  44915d2    clock tree hook only    --        --          --          --         --        --      --
eco-6      55a7783    ECO stage on rel-5n     --        --          --          --         --        0       --
release-6  d436e7b    make signoff, views     --        +0.335      0.00        +0.073 ff  0         0       547,156
screen-1   88c4905    global route, failed    --        --          --          --         GRT-0116  --      --
release-7  abce8f1    ECO stage, sign-off     --        +0.339      0.00        +0.073 ff  0         0       547,184
cl-2       a4b4552    clock nets rerouted     --        --          --          --         --        0       --
release-8  a4b4552    ECO stage, stopped      --        --          --          --         0         --      --
cl-3       c9c2f32    global route            --        -0.10       -0.10       +0.10      0         --      --
release-9  aa2a4e4    make signoff, sign-off  --        +0.339      0.00        +0.073 ff  0         0       547,186
=========  =========  ======================  ========  ==========  ==========  =========  ========  ======  ============

Records
-------

* ``synth_size.rst``: synth-2 and synth-3, the cell counts and the choice of LANES = 2.
* ``synth-mapping.rst``: synth-4, the ABC mappings compared by the depth and delay of the worst paths at synthesis,
  and the choice of the area script; place-9, the setting through placement.
* ``yosys_reading.rst``: the first mutant run, which showed that the RTL read by Yosys differed from the RTL read by
  Verilator, and the fix.
* ``placement.rst``: place-1 to place-3, ci-1 and ci-2, the worst paths and the changes between them.
* ``clock_tree_and_route.rst``: cts-1 and grt-1, the stock tree's skew and the global route that did not converge.
* ``clock_tree.rst``: cts-2, the project's own step after the stock tree, and its skew; ck-1 to ck-4, leaf splitting
  and padding rules tried on route-8's placement; c1, the SRAM clock pins taken off before the tree builder.
* ``route.rst``: grt-2 to grt-17, place-5 to place-8, cts-5 to cts-8, route-1 to route-8, hot-1, eco-2, eco-3, release-1, ant-1 to ant-3, eco-5, release-2, gx1 to gx3, the overflow at the SRAM edges, the rows cut short of the SRAMs, the
  stalled detailed route and the layer derates.
* ``rc-calibration.rst``: rc-1, the flow's wire and via parasitics fitted to sign-off's extraction of release-2, and
  the final report, global-route and placement figures before and after.
* ``clock-plan.rst``: cplan-1, the planned tree of the core clock in place of the stock tree and its padding; cts-g3,
  cts-r0, cts-bal-1 and cts-bal-2, four attempts at balancing its levels by delay (skew at the tree stage).
* ``floorplan-dataflow.rst``: fp-1 to fp-3, the floorplan by data flow (FIFO in row 3, SRAM output buffers) and
  its global route with the fitted RC.
* ``release-3.rst``: release-3, ``make signoff`` with the floorplan by data flow, the fitted RC and the planned clock
  tree, and rel3n, sign-off on its database with the clock nets renamed.
* ``release-5.rst``: release-5, the first whole sign-off without the naming fault, with the ECO stage.
* ``release-6.rst``: release-7, release-6's route with the ECO stage of abce8f1, whose delay cells on two SRAM
  read clocks close core-clock skew (SIGNOFF PASS, recorded; clock layers missed); release-6, the delay-balanced
  tree routed, with the ECO stage sized by the extraction, signed
  off (SIGNOFF PASS, recorded) with core-clock skew and clock layers missed; the cause of its skew (two SRAM read
  clocks); the patch of route violations, a wire-dense spot of the time-surface write logic, and screen-1, a
  congestion screen at placement that failed; eco-6, the ECO stage sized by the extraction, on a copy of
  release-5n's routed block.
* ``release-4.rst``: release-4, ``make signoff`` from empty with the tree's nets named apart, stopped by the
  session's end in its antenna rounds.
* ``clock-layers.rst``: where the clock shapes below met3 come from (clock gates on nets above the leaves, pin
  access), cl-1 and cl-2, two attempts at the rule that failed, and the next candidate.
* ``clock-layers-3.rst``: cl-3, clock gates hung on leaves of their own in the planned tree, judged at global route
  against release-9's files (gates off every net above the leaves, long met1 and met2 guides not fewer, not adopted).
* ``clock-layers-4.rst``: cl-4, the clock nets above the leaf buffers routed again in the ECO stage with met3 and
  met4 as the block's range while the signal nets on met3 over their cells make way (0 shapes on release-9's ECO
  database), the router's layer range kept for a whole session, and release-10, stopped in the ECO stage with two
  met1 shorts left in the time-surface patch (the step is off, ``CLOCK_ROUTE = 0``).
* ``release-8.rst``: release-8, ``make signoff`` from an empty build folder at commit a4b4552, with one antenna round
  in the route stage.
* ``release-9.rst``: release-9, ``make signoff`` from an empty build folder (commit aa2a4e4 for the ECO stage and
  after), the supplies fed at the strap ends and the SRAM read data timed at 3 ns; SIGNOFF PASS.
* ``history.rst``: what was closed and open up to release-2, moved out of the README.
