Runs
====

Every run that decided something, in order. Slack is the worst at SS for setup and the worst over SS and FF for
hold, in ps; placement runs use ideal clocks. Area is the cell area with the macros, in um².

.. list-table::
   :header-rows: 1
   :widths: 20 14 9 9 9 9 8 10 12

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis at list sizes 6, 7, 8
     - synthesis
     - -100 (estimate, L = 6)
     -
     -
     -
     -
     - 8,701 (L = 6)
     - list_size
   * - first placement
     - detailed placement
     - -67.0
     - -303
     - -1.7
     - 0
     -
     - 9,677
     - place_ports
   * - placement with registered port paths
     - detailed placement
     - +66.4
     - 0
     - -1.9
     - 0
     -
     - 9,671
     - place_ports
   * - first back end
     - detailed routing
     - not reached
     -
     -
     - 0
     - 343 markers
     -
     - route_first
   * - back end with macros on track and the channel buffer view fixed
     - GDS
     - +53.3
     - 0
     - +11.7
     - 0
     - 0
     - 10,070
     - route_first
   * - first whole sign-off run
     - sign-off
     - +41.2
     - 0
     - +10.3
     - 0
     - 0
     - 9,975
     - signoff_first
   * - second whole sign-off run
     - sign-off
     - +65.5
     - 0
     - +11.3
     - 0
     - 0
     - 9,974
     - signoff_second
   * - third whole sign-off run, SIGNOFF PASS
     - sign-off
     - +65.4
     - 0
     - +11.1
     - 0
     - 0
     - 9,974
     - signoff_third
   * - base with the macro clock branch, timing groups of the sign-off command
     - sign-off, ``--only slack,clocks,electrical``
     - +70.5
     - 0
     - +11.5
     - 0
     -
     - 9,936
     - macro_skew
   * - fourth whole sign-off run, SIGNOFF PASS
     - sign-off
     - +70.5
     - 0
     - +11.5
     - 0
     - 0
     - 9,936
     - signoff_fourth
   * - final revision, first build from the base's floorplan
     - floorplan, stopped by the DEF reader
     -
     -
     -
     -
     -
     -
     - signoff_final_first
   * - final revision, first whole sign-off run
     - sign-off
     - +70.6
     - 0
     - +10.0
     - 0
     - 0
     - 10,318
     - signoff_final_first
   * - release 1.0, base, from a clean clone, SIGNOFF PASS
     - sign-off and release bars
     - +70.5
     - 0
     - +11.5
     - 0
     - 0
     - 9,936
     - release_1_0
   * - release 1.0, final revision, SIGNOFF PASS
     - sign-off and release bars
     - +70.6
     - 0
     - +10.0
     - 0
     - 0
     - 10,318
     - release_1_0
   * - timing models against the routed netlist in a generated parent, both levels and modes, and the parents
       that misled: ideal clocks, hierarchical parasitics, no derates
     - timing of the release 1.0 layouts
     -
     -
     -
     -
     -
     -
     - model_correlation
   * - release 1.1, base, from a clean clone, SIGNOFF PASS, the models' check passed
     - sign-off and release bars
     - +70.5
     - 0
     - +11.5
     - 0
     - 0
     - 9,936
     - release_1_1
   * - release 1.1, final revision, SIGNOFF PASS, the models' check passed
     - sign-off and release bars
     - +70.6
     - 0
     - +10.0
     - 0
     - 0
     - 10,318
     - release_1_1
   * - spare cells, base, SIGNOFF PASS
     - sign-off
     - +62.9
     - 0
     - +11.7
     - 0
     - 0
     - 10,048
     - spare_cells
   * - spare cells, final revision, SIGNOFF PASS
     - sign-off
     - +58.8
     - 0
     - +11.0
     - 0
     - 0
     - 10,345
     - spare_cells
   * - ECO revision, first table of spares, SIGNOFF FAIL on rtl (inverted register names) and record
     - metal-only ECO, sign-off
     - +58.8
     - 0
     - +10.5
     - 0
     - 0
     - 10,345
     - eco1
   * - ECO revision, final table, the logic checks of sign-off passed (flow's figures)
     - metal-only ECO
     - +42.3
     - 0
     - +10.0
     - 0
     - 0
     - 10,345
     - eco1
   * - release 1.2, base with spare cells, from a clean clone, SIGNOFF PASS and with the release bars
     - sign-off and release bars
     - +62.9
     - 0
     - +11.7
     - 0
     - 0
     - 10,048
     - release_1_2
   * - release 1.2, final revision with spare cells, SIGNOFF PASS and with the release bars
     - sign-off and release bars
     - +58.8
     - 0
     - +11.0
     - 0
     - 0
     - 10,345
     - release_1_2
   * - release 1.2, ECO revision, SIGNOFF PASS and with the release bars
     - metal-only ECO, sign-off and release bars
     - +58.8
     - 0
     - +9.7
     - 0
     - 0
     - 10,345
     - release_1_2
   * - derivative at list size 8, first synthesis
     - synthesis
     - -95.3 (estimate)
     -
     -
     -
     -
     - 12,360
     - l8_first_pass
   * - derivative, placement at SS
     - detailed placement
     - +53.9
     - 0
     - +2.7
     - 0
     -
     - 13,860
     - l8_first_pass
   * - derivative, first sign-off run, SIGNOFF FAIL on frozen, ir (3.04% on VDD) and record
     - sign-off
     - +49.5
     - 0
     - +11.4
     - 0
     - 0
     - 14,213
     - l8_first_pass
   * - derivative, second sign-off run, tie cell for each tied spare input and M7 straps over both bank columns,
       SIGNOFF PASS
     - sign-off
     - +55.6
     - 0
     - +11.5
     - 0
     - 0
     - 14,301
     - l8_first_pass
   * - make ci with the derivative's bench (15 minutes), and with its layout too (24 minutes, so left out)
     - CI, through detailed placement
     -
     -
     -
     -
     -
     -
     - l8_first_pass
   * - the model's block error and false-alarm rates at list sizes 6 and 8
     - reference model
     -
     -
     -
     -
     -
     -
     - error_rate_l8
   * - the three released levels rebuilt from a clean clone, netlists, DEF and SPEF equal to release 1.2's
     - GDS
     - as release 1.2
     -
     -
     -
     -
     -
     - l8_first_pass
   * - derivative on its own grid, placed (drop estimate 1.29% and 1.38%) and routed by the flow
     - route
     - +48.8
     - 0
     - +13.6
     - 0
     - 0
     -
     - release_1_3
   * - derivative on its own grid, ``make l8-signoff`` with ``--record`` from a clean clone, SIGNOFF PASS
     - sign-off
     - +66.1
     - 0
     - +12.6
     - 0
     - 0
     - 14,302
     - release_1_3
   * - derivative with the release bars, ``make l8-release``, SIGNOFF PASS
     - sign-off
     - +66.1
     - 0
     - +12.6
     - 0
     - 0
     - 14,302
     - release_1_3
   * - the three released levels rebuilt from the clean clone of release 1.3, equal to release 1.2's by SHA-256
     - GDS
     - as release 1.2
     -
     -
     -
     -
     -
     - release_1_3
   * - ``make ci`` from a clean clone of 7fbc1a9 (16 minutes)
     - CI, through detailed placement
     -
     -
     -
     -
     -
     -
     - release_1_3
   * - metric-gap limit at list size 8, the model's study (219,609 decodings), reset value 35
     - model
     -
     -
     -
     -
     -
     -
     - gap_limit
   * - derivative's functional ECO, ``make l8-eco1`` on the release 1.3 layout (989 cells added, 45 removed)
     - GDS
     - +37.5 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - 0
     - 14,406
     - l8_eco1
   * - the ECO level's whole sign-off, ``make l8-eco1-signoff`` with ``--record``, SIGNOFF PASS
     - sign-off
     - +55.0
     - 0
     - +11.2
     - 0
     - 0
     - 14,406
     - release_1_4
   * - the ECO level with the release bars, ``make l8-eco1-release``, SIGNOFF PASS
     - sign-off
     - +55.0
     - 0
     - +11.2
     - 0
     - 0
     - 14,406
     - release_1_4
   * - the four released levels rebuilt from clean clones of b0d35f3, equal to release 1.3's by SHA-256
     - GDS
     - as release 1.3
     -
     -
     -
     -
     -
     - release_1_4
   * - ``make ci`` from a clean clone of b0d35f3 (19 minutes)
     - CI, through detailed placement
     -
     -
     -
     -
     -
     -
     - release_1_4

   * - faster grade, measured run: the ECO revision's RTL at 1.0 ns with the released flow and grid
     - detailed placement
     - -142.9
     - -2,386
     -
     - 0
     -
     -
     - fast_grade
   * - faster grade, measured run, routed, sign-off ``slack``, ``clocks``, ``electrical``
     - sign-off, three checks
     - +49.5
     - 0
     - +10.7
     - 0
     -
     -
     - fast_grade
   * - faster grade, attempt 1: the grade's RTL patch and grid
     - detailed placement
     - -34.1
     - -394
     -
     - 0
     -
     -
     - fast_grade
   * - faster grade, attempt 1, whole sign-off from a clean clone of 5c75ca2, SIGNOFF PASS
     - sign-off
     - +43.0
     - 0
     - +12.1
     - 0
     - 0
     - 10,386
     - fast_grade, release_1_5
   * - faster grade with the release bars, ``make fast-release`` on e7905d9, SIGNOFF PASS
     - sign-off
     - +43.0
     - 0
     - +12.1
     - 0
     - 0
     - 10,386
     - release_1_5
   * - ``make ci`` from a clean clone of d02e11f (19 minutes)
     - CI, through detailed placement
     -
     -
     -
     -
     -
     -
     - release_1_5
   * - the five released levels rebuilt from a clean clone of 5c75ca2, equal to release 1.4's by SHA-256
     - GDS
     - as release 1.4
     -
     -
     -
     -
     -
     - release_1_5
   * - release 1.6, ``resets`` run with the new reset steps on the RTL before the mend, base
     - bench
     -
     -
     -
     -
     -
     -
     - apb_reset
   * - release 1.6, base placed and routed from the mended RTL by the flow
     - detailed route
     - +50.7
     - 0
     - +31.3
     - 0
     - 0
     - 10,185
     - apb_reset
   * - release 1.6, final revision placed and routed from the mended RTL by the flow
     - detailed route
     - +44.1
     - 0
     - +33.9
     - 0
     - 0
     - 10,483
     - apb_reset
   * - release 1.6, ECO revision made in metal from the new final revision, 15 spares
     - detailed route
     - +44.1
     - 0
     - +11.7
     - 0
     - 0
     - 10,483
     - apb_reset
   * - release 1.6, faster grade placed and routed from the mended RTL by the flow
     - detailed route
     - +41.0
     - 0
     - +34.6
     - 0
     - 0
     - 10,484
     - apb_reset
   * - release 1.6, derivative placed and routed from the mended RTL by the flow
     - detailed route
     - +56.8
     - 0
     - +33.7
     - 0
     - 0
     - 14,403
     - apb_reset
   * - release 1.6, derivative's functional ECO on its new layout, cones from 16,384 vectors; sign-off ``equiv`` FAIL
     - sign-off
     -
     -
     -
     -
     -
     -
     - apb_reset
   * - release 1.6, derivative's functional ECO with cones from 65,536 vectors, 40 gates swept
     - detailed route
     - +50.0
     - 0
     - +33.7
     - 0
     - 0
     - 14,510
     - apb_reset
   * - release 1.6, base, whole run with the release bars, SIGNOFF PASS
     - sign-off
     - +79.0
     - 0
     - +10.7
     - 0
     - 0
     - 10,087
     - apb_reset
   * - release 1.6, final revision, whole run with the release bars, SIGNOFF PASS
     - sign-off
     - +59.0
     - 0
     - +11.5
     - 0
     - 0
     - 10,385
     - apb_reset
   * - release 1.6, ECO revision, recorded run of the figures' checks, SIGNOFF PARTIAL
     - sign-off
     - +59.0
     - 0
     - +11.5
     - 0
     -
     - 10,385
     - apb_reset
   * - release 1.6, ECO revision, whole run with the release bars, SIGNOFF PASS
     - sign-off
     - +59.0
     - 0
     - +11.5
     - 0
     - 0
     - 10,385
     - apb_reset
   * - release 1.6, faster grade, recorded run of the figures' checks, SIGNOFF PARTIAL
     - sign-off
     - +42.4
     - 0
     - +12.6
     - 0
     -
     - 10,386
     - apb_reset
   * - release 1.6, faster grade, whole run with the release bars, SIGNOFF PASS
     - sign-off
     - +42.4
     - 0
     - +12.6
     - 0
     - 0
     - 10,386
     - apb_reset
   * - release 1.6, derivative, recorded run of the figures' checks, SIGNOFF PARTIAL
     - sign-off
     - +71.8
     - 0
     - +9.8
     - 0
     -
     - 14,289
     - apb_reset
   * - release 1.6, derivative, whole run with the release bars, SIGNOFF PASS
     - sign-off
     - +71.8
     - 0
     - +9.8
     - 0
     - 0
     - 14,289
     - apb_reset
   * - release 1.6, derivative after its functional ECO, recorded run of the figures' checks, SIGNOFF PARTIAL
     - sign-off
     - +62.3
     - 0
     - +9.8
     - 0
     -
     - 14,396
     - apb_reset
   * - release 1.6, derivative after its functional ECO, whole run with the release bars, SIGNOFF PASS
     - sign-off
     - +62.3
     - 0
     - +9.8
     - 0
     - 0
     - 14,396
     - apb_reset
   * - release 1.6, derivative's first release run beside the final revision's, stopped by the kernel at 48.1 GB
     - sign-off
     -
     -
     -
     -
     -
     -
     - apb_reset
   * - release 1.6, ``make ci`` from a clean clone of 4fc2a5e (12.5 minutes, 44 of 44)
     - CI, through detailed placement
     -
     -
     -
     -
     -
     -
     - apb_reset

The prune path on the routed block has its own record (prune_path). ``signoff.csv`` holds the main figures of the
sign-off runs of the six levels, written by ``signoff run signoff/LEVEL.toml --record``, and the sign-off command's
record check compares later runs of each level with its rows. Release 1.6 renewed every level's rows for its new
layout: the base's and the final revision's by their whole recorded runs of commit 9322d81, and the other four
levels' by recorded runs of the checks that give the figures. The release runs of all six levels passed the record
check against them (run record "APB reset mend at every level").
