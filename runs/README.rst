Runs
====

Each row is one run of the flow on the full design at the slow corner (SS, 5% derate on cells and
nets, 25 ps setup and 8 ps hold uncertainty), with the flow's own figures. Before the clock tree
the clocks are ideal, so hold figures there are indicative only. Up to R1 the flow timed one mode
with ``scan_en`` free; from G1 on it times each mode on its own constraints, and the timing columns
give the functional and the shift mode, with hold at FF after the ECO. Row E1 is the ECO of
release 1.1, row E2 that of release 1.2 and row E3 that of release 1.3, whose stages time each
corner in a session of its own; their overflow is that of R2, since only four, ten and 97 nets were
routed again. E2 reads its
constraints after the parasitics, so its hold at FF counts from the corner's mean clock arrival,
where E1's counted from a pin 10 ps early. Overflow counts the global
router's tracks over its adjusted capacity at the end of the global-route stage; DRC counts the
router's markers after detailed routing. The back-end bring-up on an earlier RTL is in
:doc:`backend_bringup`, and the steps and times of the landing checks in :doc:`ci_checks`. The records named in the last column give the paths, the sign-off
figures, the diagnosis and the fix.

.. csv-table::
   :header: "Run", "Commit", "Stage reached", "WNS (ps), func / shift", "TNS (ps)", "Hold WNS (ps)", "Overflow", "DRC", "Cell area (um2)", "Utilization", "Record"
   :widths: 6, 10, 14, 8, 8, 9, 8, 6, 10, 9, 22

   "P1", "earlier RTL, not committed", "detailed placement", "+7.0", "0", "-6.3", "", "", "13,876", "51.6%", ":doc:`placement_timing`"
   "P2", "earlier RTL, not committed", "detailed placement", "-68.6", "-541", "-6.4", "", "", "13,848", "51.5%", ":doc:`placement_timing`"
   "P3", "00ec603", "detailed placement", "+13.0", "0", "-6.2", "", "", "13,850", "52%", ":doc:`placement_timing`"
   "P4", "c6d1f67", "detailed placement", "-54.8", "-294", "-6.4", "", "", "13,849", "52%", ":doc:`placement_timing`"
   "P5", "738376e", "detailed placement", "+51.3", "0", "-9.2", "", "", "14,353 (with macros)", "53.3%", ":doc:`placement_timing`"
   "R1", "738376e", "GDS, sign-off runs S2 and S3", "-4.2 (one mode, scan_en free)", "-24.2", "+6.0", "141", "0", "15,662 (with macros)", "58%", ":doc:`first_routed`"
   "G1", "7bf13d9", "GDS, sign-off power, IR, slack and clocks", "+88.2 / +280.7", "0 / 0", "+10.7 / +10.7", "30", "0", "15,560 (with macros)", "58%", ":doc:`closure`"
   "F1", "878a60d", "GDS, whole sign-off (failed on a net named as its buffer)", "+70.2 / +281.0", "0 / 0", "+9.7 / +9.7", "24", "0", "15,588 (with macros)", "58%", ":doc:`closure`"
   "R2", "fbf0a58", "GDS from a clean checkout, sign-off run S4 (SIGNOFF PASS)", "+70.2 / +281.0", "0 / 0", "+9.7 / +9.7", "24", "0", "15,588 (with macros)", "58%", ":doc:`closure`"
   "E1", "6af9431", "release 1.1: ECO on the rebuilt R2 layout from a clean checkout, sign-off run S5 (SIGNOFF PASS for 1.0 and the ECO)", "+69.9 / +280.7 (SS alone)", "0 / 0", "+6.1 / +6.1 (FF alone)", "", "0", "15,448.7 (sign-off, with macros)", "58%", ":doc:`release_1_1`"
   "E2", "89f076a", "release 1.2: ECO on the rebuilt E1 layout from a clean checkout, sign-off run S6 (SIGNOFF PASS)", "+70.3 / +280.8 (SS alone)", "0 / 0", "+9.7 / +9.7 (FF alone)", "", "0", "15,449.2 (sign-off, with macros)", "58%", ":doc:`release_1_2`"
   "E3", "7ca51d2", "release 1.3: ECO on the rebuilt E2 layout from a clean checkout, sign-off run S12 (SIGNOFF PASS); runs S8 on commit bb9db1f (parasitics), S9 on 23e8491 (the bench run reuse in gatesim and mutants) and S10 on b8c3bb3 (stale rows of signoff/pending) failed on the same layout", "+65.9 / +280.8 (SS alone)", "0 / 0", "+9.8 / +9.8 (FF alone)", "", "0", "15,455.2 (sign-off, with macros)", "58%", ":doc:`release_1_3`, :doc:`release_1_3_layout`"
   "L1 to L9", "bc4cfc3 to 80cc96d", "release 2.0: new layouts of every layer from the r2/ sources, sign-off runs R2S1 and R2S2 (SIGNOFF PASS) on L9", "+45.8 to +99.0 / +194.3 to +222.8", "", "-0.0 to +10.1", "3 to 25", "0", "", "57.0%", ":doc:`release_2_0_layout`"
   "N1", "6cfcbf8", "release 2.0 from a clean checkout, sign-off run S13 (SIGNOFF PASS)", "+107.0 / +330.2", "0 / 0", "+7.4 / +7.4", "69", "0", "15,426.2 (sign-off, with macros)", "57.9%", ":doc:`release_2_0`, :doc:`release_2_0_bench`"
   "T0 to T26", "6cfcbf8 to 541859e", "release 2.0: trials up to global routing on the netlist of S13 (Release 2.0 layout, section Global-route overflow closed); T17 is commit ccf041c, T25 commit 9ff30c4, T26 commit 541859e", "", "", "", "69 down to 0", "", "", "", ":doc:`release_2_0_layout`"
   "N2", "9ff30c4", "release 2.0 from a clean checkout, sign-off run S16 (SIGNOFF PASS; hand-off check failed on two outputs)", "+97.6 / not read", "0 / 0", "+5.4 / +5.4", "0", "0", "", "58%", ":doc:`release_2_0`"
   "N3", "541859e", "release 2.0 from a clean checkout, sign-off run S19 (SIGNOFF PASS), its scripts and hand-off checks passing", "+97.5 / +299.4", "0 / 0", "+5.4 / +5.4", "0", "0", "15,601 (flow, with macros)", "58%", ":doc:`release_2_0`, :doc:`release_2_0_layout`"
   "T27 to T34", "c0e3b1a to c6bd572", "release 2.1: trials on the 2.1 netlist (Release 2.1, section Layout); T30 is commit d58caa2, T34 commit c6bd572", "+46.8 to +79.0 / +286.1", "0 / 0", "+9.6 to +10.1", "8 down to 0", "0", "", "58%", ":doc:`release_2_1`"
   "N4", "52a097a", "release 2.1 from a clean checkout, sign-off run S20 (SIGNOFF PASS; clock report failed on three SRAM leads)", "+83.6 / not read", "0 / 0", "+7.0 / +7.0", "0", "0", "", "58%", ":doc:`release_2_1`"
   "N5", "c6bd572", "release 2.1 from a clean checkout, sign-off run S21 (SIGNOFF PASS), its scripts and hand-off checks passing", "+82.5 / +294.9", "0 / 0", "+7.0 / +7.0", "0", "0", "15,588 (flow, with macros)", "58%", ":doc:`release_2_1`"

The first synthesis of the full design, at commit 00ec603, gives these counts by unit (``make synth``,
``build/flow/synth/cells_by_unit.txt``):

.. csv-table::
   :header: "Unit", "Cells", "Flip-flops", "Clock gates", "Macros", "Area (um2)"

   "tx_packer", "10,064", "3,387", "93", "", "1,678.3"
   "tx_link with replay_buffer", "6,155", "1,953", "23", "5", "2,746.0"
   "rx_link", "3,951", "1,174", "5", "", "671.7"
   "rx_queues", "14,331", "5,457", "546", "16", "6,996.2"
   "fc_calendar", "424", "45", "", "", "54.3"
   "reg_port", "1,101", "313", "13", "", "159.3"
   "synchronizers and top", "28", "6", "", "", "3.3"
   "total", "36,054", "12,335", "680", "21", "12,309.0"

The count is 28% below the planned 50,000 cells. The plan's unit estimates were high for the link
layer and the queues, and the clock tree, repair and hold buffers (12,000 cells in the plan) are
not in this count. After scan insertion, taps and placement repair the placed netlist of run P3
holds 44,337 instances, none of them SLVT.
