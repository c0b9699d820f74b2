Second full pass
================

The RTL of 59a8dbd taken again from synthesis to GDS with the flow of 67e36e2 to ce3eb8e and the ECO stage, on a new machine with an empty build folder, 8 threads. The first pass (``clock_tree_route.rst``) left four causes behind its sign-off misses, and each got one change.

Changes
-------

- Estimated wires. The first pass met setup on the tree's estimates and lost 0.95 ns on extracted nominal wires and 0.6 ns more at sign-off, which extracts the slow corner with 12 % more capacitance. Every repair before extraction now runs on the platform's wire parasitics scaled by 1.2 (``flow/wire_rc.tcl``), the tree's repair with 0.2 ns of setup margin, and design repair with 20 % slew and capacitance margin.
- ``test_mode``. The flow holds it at 0 by case analysis, and the resizer leaves such a net alone, so it reached all 2,018 test-enable and diode pins unbuffered (24.28 ns). The placement repair lifts the case analysis for one design repair. The log reads ``test_mode drives 2 pins after design repair``, and the hook stops if it drives more than 8.
- Clock-gate reach. A gate whose farthest load lies over 60 um away (100 um before) gets a buffer. Two gates got one in this run.
- ECO. The stage reads sign-off's own parasitics (``ECO_SPEF_DIR``), reroutes every net with an SRAM pin, whose first-route wires stopped the router with DRT-1010, and repairs antennas after its route.

Two problems came up on the way and were fixed:

- The incremental global route after the repairs ran for over 30 minutes, giving up the double-spacing rule of the tree one net at a time (``GRT-0273 Disabled NDR (to reduce congestion)``). The run was stopped. The rule is now taken off all 632 tree nets before the first route (``flow/pre_global_route.tcl``), and global route then took 10 minutes with no overflow.
- The first ECO run also ran a design repair. It counted antenna diodes as fanout and put ``buf_1`` cells on ten nets. Routed, one of them drove 0.304 pF at 1.9 ns, which took ``u_estimator.est_result`` to ``u_tile_stats.even_sum_q[22]`` from +0.282 to -0.713 ns. Lifting the SDC's fanout limit did not help, because the kit's Liberty sets its own. The ECO now repairs timing only. A setting of ``-balance_levels`` for the tree was tried and dropped, because the tool reports it as obsolete (``CTS-0132``) and ignores it.

Run
---

Stage times from the flow's logs: synthesis 64 s, global placement 491 s, design repair 167 s, tree 191 s, global route 622 s, detailed route with three antenna rounds 3,465 s.

==================  ============  ===========  ==========================================================
Stage               Setup ns      Hold ns      Notes
==================  ============  ===========  ==========================================================
synthesis                                      45,257 cells, 2,173,449 um2 with the SRAMs
placement repair    -2.501 to     not run      on wires scaled by 1.2; 4,868 + 190 buffers,
                    -0.023                     ``test_mode`` buffered
clock tree          -0.439        +0.096       scaled wires, 0.2 ns margin; 2,792 hold buffers; -0.152 on
                                               nominal wires (``make timing STAGE=4_cts``)
global route        not repaired               0 overflow, 4.28 m, 26 slew and capacitance buffers,
                                               68 hold buffers, no non-default rules
detailed route                                 0 violations, 0 antenna violations after three rounds
sign-off, pre-ECO   -0.787        -0.076       17 endpoints, TNS -3.185 (``signoff run --only
                                               parasitics,slack,electrical,clocks``)
==================  ============  ===========  ==========================================================

Before the ECO, sign-off's worst path ran from ``u_estimator.pointer[0]`` to ``u_estimator.smax_operand[6]`` through four ``buf_1`` fanout buffers at 0.55 to 0.73 ns of slew each. Recovery passed (+0.41 ns). The remaining electrical misses were 10 pins at 2.657 ns against 2.507 ns (the test enable of ``u_estimator.u_product_gate`` and its diode) and two SRAM outputs at 69.05 and 65.29 fF against 64 fF. The clock slew miss was 472.99 ps at the typical corner on 14 pins. The leaf buffer ``clkbuf_3_4_0_u_mbist.u_unit_gate.gated_clk`` drives six BIST flops that lie 275 to 517 um from it, at both ends of the die.

ECO and sign-off
----------------

``make eco ECO_SPEF_DIR=...`` on the parasitics of that sign-off run read exactly sign-off's figures (setup -0.787, hold -0.076, TNS -3.186). Sizing and pin swaps took setup to -0.088 ns on those wires with its 0.02 ns margin (23 cells resized, 14 pin swaps), and hold repair put in 7 buffers. The stage rerouted 1,886 nets, 1,775 of them for their SRAM pins, with no DRT-1010. The route ended with 0 violations and one antenna violation, which one repair round cleared. The flow's own extraction after the ECO, with capacitance scaled by 1.12 for the slow corner, read -0.294 ns, the same as sign-off then read. The ECO took about 30 minutes, most of it in the router.

The full ``signoff run signoff/enshi_lfm.toml -j 8 --record`` on the GDS after ``finish`` gave:

.. code-block:: text

   OPEN  slack        60 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.29447 ns (at least 0), u_estimator.pointer[0]$_DFF_PN0_/Q to
              u_estimator.smax_operand[6]$_DFFE_PP_/D; 2 of 14554 endpoints miss, by 0.4808 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.012627 ns (at least 0), s_axil_wdata[17] to
              u_regs.noise_q[0][17]$_SDFFCE_PN0P_/D; 2 of 14555 endpoints miss, by 0.01975 ns in all
   OPEN  electrical   22 of 28 items passed
         fail slew/func/slow_1p08V_125C: 10 pins over; worst u_estimator.u_product_gate.u_cell/SCE 2.657 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.u_lb1b.u_macro/A_DOUT[60] 64.25 fF (at most 64)
   OPEN  clocks       18 of 21 items passed
         fail slew/func/typ_1p20V_25C: 472.99 ps (at most 150), u_mbist.bist_fail_bits[3]$_DFFE_PN0P_/CLK; 14 of 6478 pins over

===========================  ==================  ==================
Item                         First pass          Second pass
===========================  ==================  ==================
setup, slow                  -1.549 ns, 168      -0.294 ns, 2
hold                         -0.058 ns           -0.013 ns (shift)
recovery                     -0.031 ns, 14       pass
slew pins over               2,018, 24.28 ns     10, 2.657 ns
capacitance pins over        16, 93 fF           1, 64.25 fF
clock slew, typ              249.7 ps, 8 pins    472.99 ps, 14 pins
structure                    fail                pass
===========================  ==================  ==================

The checks of the decks took longest. IR drop passed after 1,364 s and LVS after 1,926 s. Routing and DRC had not finished when this record was committed, so neither is judged on this GDS, and ``runs/signoff.csv`` keeps the first pass's figures. The rest of the run, the own checks and the open items are in the README and ``signoff/pending``.

Not yet done, from what this run showed:

- The worst setup path and the one behind it (``u_estimator.s3_fraction`` to ``s4_shortfall[1]``, 51 buffers) run through chains that the tree stage's repair strung. The chain removal of the placement repair is not run after the tree.
- The ECO repairs no slew or capacitance, and the BIST leaf with flops at both ends of the die is not split.
- A second ECO round on the parasitics of this run was not run, because it would need another full sign-off with the DRC deck (about 75 minutes).

Afterwards: the routing check of this run ended FAIL on 9,884 minimum-area misses before the run was stopped in its DRC, whose extra rules had found 51,890 of the same kind. The ECO had written its database after OpenRCX, which drops the router's patches. ``third_pass.rst`` has the cause and the fix.
