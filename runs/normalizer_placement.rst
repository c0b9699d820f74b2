Normalizer split by the placement density
=========================================

Release 1.2 drew 0.36 mW more in the normalizer than release 1.1 at both loads, with unchanged RTL, and 0.14 mW more in the tile statistics. Its placed picture shows the normalizer in three pieces: one beside the register file, one along the statistics band and one in the corner west of the statistics pair, next to the input pins. The unit's cell classes in the final breakdown rose in the clock tree below its unit gate (0.173 to 0.250 mW) and in logic (0.959 to 1.160 mW at full load), not in its registers.

The tree-stage databases of release 1.1 (7b1914a, built again to the tree stage at 8 threads for this comparison), release 1.2 (628d79d), the first build of the release 1.3 RTL (6bbd6a9) and the release 1.3 build (edff6ab, the same RTL at a placement density of 0.70) were compared unit by unit, with ``scripts/cell_classes.py`` for the units and ``make -f scripts/power.mk power`` on each ``4_cts.odb`` for power on placement estimates. Those estimates leave the clock nets without wire, because the clocks were ideal in the check before 4bf99ab (``clock_trunk.rst``). The script that measured the distances and the cells west of x = 400 um read the databases outside the repository.

========================================  ============  ============  ============  ============
Tree stage                                Release 1.1   Release 1.2   6bbd6a9       edff6ab
========================================  ============  ============  ============  ============
Placement density                         0.55          0.55          0.55          0.70
Legalized HPWL                            2.486 m       2.484 m       2.531 m       2.212 m
Normalizer cells west of x = 400 um       0             1,412         1,218         680
Normalizer flops, mean distance to        345 um        501 um        479 um        401 um
their centre
Normalizer at partial load                2.603 mW      2.828 mW      2.866 mW      2.676 mW
Tile statistics at partial load           0.978 mW      1.080 mW      1.020 mW      0.963 mW
Frame timing at partial load              0.180 mW      0.252 mW      0.165 mW      0.168 mW
Standard cells, partial and full load     13.88, 26.12  14.01, 25.88  13.96, 26.10  13.50, 25.10
Partial over full load                    53.1 %        54.1 %        53.5 %        53.8 %
========================================  ============  ============  ============  ============

The cells in the west corner are one of the normalizer's multipliers (nand, nor and xor gates between its ``entry`` and ``product_low`` registers and the register file's ``ratio`` outputs), which release 1.1 placed east of the statistics pair with the rest of the unit. The statistics unit's extra power in release 1.2 is in buffers of long nets (345 against 232 buffers in its logic, 0.170 against 0.078 mW at partial load).

Cause
-----

With a placement density of 0.55 and a utilization of about 0.54, the global placer has almost no white space to give away, so it spreads every unit evenly over the whole free core, corners included. Which unit fills the corner west of the statistics pair then depends on small differences of the netlist: in release 1.1 the estimator and the statistics took it, in release 1.2 and in 6bbd6a9 a normalizer multiplier. Its operands and result then cross the statistics band, which costs wire power on every pixel and, in 6bbd6a9's layout, setup: the sign-off run of that build failed slack at -0.153 ns on ``u_normalizer.side[2]`` to ``u_normalizer.norm_value[56]``.

Fix
---

An inclusive region for the normalizer's registers east of the statistics pair was tried first, in a working copy at 4 threads. Global placement stopped on it (``GPL-0307``, divergence in the region's own density loop, after ``GPL-0302`` had set the region's density to -0.64), so the region was not kept.

The placement density is now 0.70 (``flow/config.mk``, edff6ab). It was first tried in a working copy at 4 threads, whose tree stage gave the same HPWL, setup and global route as the release build at 8 threads. The placer then keeps each unit together and leaves the corners partly empty. From the same netlist the legalized HPWL fell by 13 %, global route by 7.5 % (3.85 against 4.16 m of wire, 0 overflow), setup at the tree stage rose from -0.278 to +0.058 ns, and standard-cell power at partial load fell by 0.46 mW. The normalizer and the statistics are back within 0.07 mW of release 1.1 on placement estimates, with 680 normalizer cells still west of x = 400 um. Full load fell by 1.00 mW, more than partial load, so the ratio of the two rose from 53.5 to 53.8 % at this stage.
