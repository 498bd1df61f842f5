Outline, pin order and global placement on the new core
=======================================================

The sign-off run of 51c21f6 left utilization at 56.0% of a core of 2,235.84 x 1,493.10 um, outside
the specification's 53% within three points, and its worst paths ran from the aligners to output
registers spread along the whole north edge. Commit dd48c69 fixed the core at 2,304 x 1,538.46 um,
gave each channel 10 um more, and placed the pins from ``constraints/pin_order.txt``, with the load
ports close on either side of the spine. The floorplan stage printed::

    floorplan: core 2304.00 x 1538.46 um, cells 557117 um2 expected 868859 um2, macros 999652 um2, expected utilization 52.7%

Global placement diverged
-------------------------

Global placement of that floorplan stopped every time, at about the 250th Nesterov iteration::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The placer judges divergence region by region. The channel fences' overflow is low from the start
(0.17 to 0.21) and creeps up by a few hundredths while the rest of the design spreads, and the
wirelength of the whole design grows by a quarter as it does. In the run of 51c21f6 the same creep
came before most of the growth, so it passed by a small margin. We ran these trials from the same
netlist, each stopped by the placer itself:

==========================================================  ========================================
trial                                                       result
==========================================================  ========================================
target density 0.58                                         GPL-0307 near iteration 250
``-max_phi_coef 1.03``                                      GPL-0307 near iteration 410
``-disable_revert_if_diverge``, with and without the         GPL-0307 near iteration 250
spine-edge strips
``-init_density_penalty`` 2e-4 and 5e-4, and 2e-4 at 0.60   GPL-0307 near iterations 220 to 230
pins spread along the whole edge as before                  GPL-0307 near iteration 250
channels of 100 um as before                                GPL-0307 near iteration 250
``-bin_grid_count 256``                                      placed; overflow 0.10 at iteration 446
==========================================================  ========================================

The spread pins and the old channels failed alike, so neither the pin order nor the channel height
is the cause. A grid of 256 x 256 bins (about 9 x 6 um) placed the design in both trials that used
it. With the calibrated wire values (runs record *Wire estimates calibrated against the extraction of
a routed database*) its wirelength at the end was 4.54e6 um against 4.9e6 um on the old core.

Channel-mouth buffers against the spine strips
-----------------------------------------------

Both placed trials then stopped in legalizing::

    [WARNING DPL-0004] Placed in rows check failed (120).
    [ERROR DPL-0033] detailed placement checks failed.

The 120 cells were the odd bank's channel-mouth buffers (56 in channel A, 56 in B, 8 in T). They are
fixed in columns that reach 31 um from the macro edge, and the 45% strips along the spine's edges
began at 20 um. The strips now begin 40 um from the macro edge (commit 5aa3dba).

Result
------

Run route_new_core (commit 5aa3dba) placed without error. Before the tree, with ideal clocks and the
calibrated estimates, 68 endpoints missed setup at the slow corner, the worst by 1.068 ns
(``u_fill.retired[1]`` to ``engine_way``, a chain of single-drive NAND3 gates of the replacement
choice).
