=====
Runs
=====

Each row is one run of the flow on the full design. Figures are at the
slow corner in ``func`` unless a column says otherwise. A record of each
run that decided something stands beside this table.

The table lists every run, failed ones too.

=====  =========  ===========  ==========  ========  =========  ========  ======  ==========  ==========================
Run    RTL        Stage        WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)  Record
=====  =========  ===========  ==========  ========  =========  ========  ======  ==========  ==========================
01     838d018    placed       -287.3      -601.8    -0.3 [#]_  0         n/a     17,897      run01_first_placement.rst
02     54e232e    placed       +23.4       0.0       +1.8 [#]_  0         n/a     17,498      run02_retimed_rtl.rst
03     54e232e    tree [#]_    -198.3      -66.9     -91.5      n/a       n/a     17,498      run03_clock_tree_trial.rst
04     ad07798    route [#]_   -31.0       -2.26     +8.8       0 [#]_    57,423  19,905      run04_first_routed.rst
05     ad07798    GDS [#]_     -100.5      -13.36    -14.2      0         18        n/a         run05_gate_copies.rst
06     ad07798    route [#]_   -25.9       -0.06     -1.0       0         381       n/a         run06_closure.rst
07     ad07798    route [#]_   -4.8        -0.02     -0.27      0         182       n/a         run07_clock_split.rst
08     ad07798    GDS [#]_     +7.3        0         +2.2       0         182       n/a         run08_vt_post_route.rst
09     ad07798    GDS [#]_     +7.3        0         +5.0       0         182       n/a         run09_release.rst
10     ad07798    GDS [#]_     +10.5       0         +5.2       0         2         n/a         run10_route.rst
11     ad07798    GDS [#]_     +10.0       0         +0.6       0         0         n/a         run11_floorplan_gap.rst
12     ad07798    GDS [#]_     +10.1       0         +0.55      0         0         n/a         run12_clock_eco.rst
13     ad07798    B ECO [#]_   +11.3       0         +2.5       n/a       n/a       n/a         run13_eco_b.rst
14     ad07798    B GDS [#]_   -2.0        -0.004    +2.8       n/a       0         n/a         run14_eco_b.rst
15     580da7f    GDS [#]_     +6.1        0.0       +5.5       0         0         n/a         run15_relayout.rst
16     580da7f    B GDS [#]_   +13.8       0         +2.2       n/a       0         n/a         run16_eco_b.rst
17     580da7f    GDS [#]_     +8.3        0         +2.3       0         0         n/a         run17_clock_slews.rst
=====  =========  ===========  ==========  ========  =========  ========  ======  ==========  ==========================

.. [#] FF corner with ideal clocks, before any hold repair.
.. [#] As in run 01.
.. [#] Before repair, which was stopped in its first pass. Propagated clocks.
.. [#] Slack after repair at global route. Detailed routing was stopped in
   its second iteration; DRC is the router's count after the first.
.. [#] No congestion report was written by global routing.
.. [#] The fixed outline of the RTL freeze (core 328.05 x 164.16 um), with
   clock-gate copies. Figures from the whole sign-off run on the final
   database (extracted parasitics, OCV): setup at SS, hold at FF. DRC is the
   router's count after the route-fix stage; the sign-off's drc check found
   2 M4.S.2 markers. The area column was not measured for this run.
.. [#] Routed and route-fixed; the post-route stage stopped in global
   routing, so there is no final database. Slack is the flow's own STA on
   the extracted route-fix database (setup at SS, hold at FF), not a
   sign-off run. DRC is the router's count after the route fix.

.. [#] Routed; the post-route stage was stopped twice when its router
   reassigned every net. Slack from sign-off readings (``--only``) of the
   routed database without post-route repair, taken to a GDS by hand:
   setup at SS, hold at FF. DRC is the router's count after four
   iterations; the sign-off readings found 6 M4 bends in drc and 16 shorts
   in lvs.
.. [#] Run 07's routed database with post-route threshold swaps alone (no
   repair changed a wire). Slack is the flow's STA on the extraction (setup at SS,
   hold at FF, func); the whole sign-off run passed its slack item in every
   mode and corner. DRC is the router's count of run 07; the sign-off's drc
   windows found 36,499 V1-enclosure markers and more, from a GDS that lost
   21 M2 items (see the record).
.. [#] Run 08's routed database with the post-route stage of commit e9d1451
   (extraction in a stage of its own, swaps finding bracketed names): 93
   swaps. The build of release 1.0 (commit a57009d): slack from its whole
   sign-off runs of both steppings (setup at SS, hold at FF; stepping B
   +7.3 ps and +0.05 ps). DRC is the router's count of run 07; the
   sign-off read 161 router markers, 6 M4 bends in drc and 16 shorts in
   lvs. The post-route section is in the run 08 record.
.. [#] Run 07's global-route database routed again by the route stage of
   commit d43c82e (transition repair without case analysis, hold repair,
   router cap 20), post-route stage of commit 45eee17 (clock tree on
   SLVT, then threshold swaps). Slack from the whole sign-off run's
   timing reports (setup at SS, hold at FF). DRC is the router's count
   after 21 iterations; the sign-off's drc and lvs found none.
.. [#] Rebuilt from the floorplan with a row between the stacked data
   SRAMs (commit 268a413) and the tree stage's macro-straddle split
   (commit c1c0260); route and post-route stages as run 10. Slack from
   the whole sign-off run (setup at SS, hold at FF; the post-route stage
   read +10.03 and +6.26 ps). DRC is the router's count after 6
   iterations; the sign-off's drc and lvs found none.
.. [#] Run 11's post-route database with the clock ECO stage (commit
   6cf4cc9, in the chain since d47093f): two clock leaves split, the
   changed nets routed again (102 -> 0 router markers). Slack from the
   whole sign-off run of ``make signoff`` (setup at SS, hold at FF),
   which ended SIGNOFF PASS for stepping A; the flow's own STA on the new
   extraction read +10.09 and -0.80 ps. DRC is the router's count; the
   sign-off's routing, drc and lvs found none. Stepping B's ECO on this
   database (same record) routed with 488 markers and left its 269 new
   nets unrouted; B's hold -1.178 ps at FF in a partial sign-off.
.. [#] Stepping B's ECO on run 12's routed database (ECO scripts of
   commits 1c0a389 to 648cad9), before routing: slack is the ECO steps'
   own STA on stepping A's extraction with lumped wire loads on the
   changed nets (setup at SS func, hold at FF func under B's 10 ps
   uncertainty). The route step's detailed router did not converge and
   was stopped in its third attempt (8,657 markers after its first two
   iterations, then DRT-1231); the incremental global router wrote no
   congestion report.
.. [#] Stepping B's ECO of commit c1f744b on run 12's routed database,
   routed (router markers 0, every net wired) and extracted: slack is the
   ECO's report step on B's own extraction (setup at SS func, 2 endpoints;
   hold at FF func under the 10 ps uncertainty); 204 data pins over
   110 ps at SS. B's whole sign-off on it, in release 1.2's build
   (commit 5bf4b8c): SIGNOFF OPEN, 27 items passed, open slack (setup
   -1.961 ps) and electrical (204 pins at SS).
.. [#] Stepping A from synthesis on the mended request FIFO (flow files
   as run 12 but resistance-aware global routing). Figures of the
   global-route stage's own STA after repair (global-route estimates;
   setup at SS, hold at FF); no overflow report was written. Its first
   global route, without resistance awareness, sent a clock trunk round
   the SRAM columns (setup -40.7 ps, hold -58.2 ps, skew 294 ps after
   repair) and was not carried on. The route stage's transition repair
   then took setup to -140.6 ps before detailed routing, and the stage
   was stopped; it now repairs setup after that repair (commit bd7104a).
   The row's figures are the post-route stage's STA on the routed
   extraction after its threshold swaps (setup at SS, hold at FF, func);
   the global-route stage read +25.1 ps and +6.3 ps. DRC is the detailed
   router's count after 8 iterations. The sign-off run's figures are in
   the record: its first failed electrical alone (one net at FF), which
   commit c448268's post-route stage repairs; the row's figures are of
   the repaired database, whose third sign-off run is SIGNOFF PASS.
.. [#] Stepping B's ECO on run 15's repaired database (commit c448268)
   in three routed rounds, a route-fix stage and a threshold-swap stage
   (eco/eco.mk): the row is the flow's report of the final database
   (setup at SS func, hold at FF func under B's 10 ps uncertainty; 0
   data pins over 110 ps at SS, TT and FF; 0 router markers). The routed
   first round read -1.5 ps and 359 pins over at SS, the routed second
   round -11.6 ps and 92 pins over. B's whole sign-off run on the final
   database is SIGNOFF PASS (setup +13.842 ps, hold +2.171 ps).
.. [#] Stepping A from synthesis on the RTL of run 15 with run 15's flow up
   to the post-route stage (the same figures there), then the clock ECO
   that reads every clock pin at SS, TT and FF (commits ea9d5a0 and
   cae449c) and the clock swap stage (commit 3faed1b). Slack from the
   whole sign-off run on the final database, SIGNOFF PASS (setup +8.332 ps
   at SS func, hold +2.301 ps at FF); the first sign-off run, on the
   clock ECO's database before the swap stage, failed hold at FF
   (-2.931 ps, 13 endpoints). DRC is the router's count after the clock
   ECO's route. 0 of 24,897 clock pins over 60 ps in both modes at SS, TT
   and FF (``make check-clock-slews``).

Area is the standard-cell area without taps, fill and macros. DRC is
``n/a`` until a run is routed in detail.
