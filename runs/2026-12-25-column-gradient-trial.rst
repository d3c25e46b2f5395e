Column gradient of the top's clock
==================================

D runs from the west decode registers into the slices, and the store read from the slices to the east store registers.
A clock that reaches the east columns later than the west gives both paths what the east lags.
The port registers cannot take part: the ``ld_`` capture registers launch D and stand in the west port column, and the store registers capture the store read and drive ``st_data`` from the east port column, and all of them must lie within 38.5 ps of their mean.
The trial therefore delayed only the slices' clock pins, by one delay cell (``BUFx2_ASAP7_75t_R``) more for each column from the west, right after the tree was built.

Trial
-----

The trial ran in a scratch checkout of commit 8278c8e with this change to ``flow/top/cts.tcl`` (and ``CLOCK_GRADIENT=1`` passed from ``flow/top.mk``), inserted after ``clock_tree_synthesis``::

   foreach k {1 2 3 5 6 7} {
     for {set cell 0} {$cell < ($k % 4) * $::env(CLOCK_GRADIENT)} {incr cell} {
       insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins u_slice_$k/clk] \
         -buffer_name clock_gradient_$k -net_name clock_gradient_$k
     }
   }

The slice and the top up to placement were copied from the build of 8278c8e, and the top was rebuilt from the tree step to the filled layout (``make THREADS=4 build/vrf_top/5_3_fill.odb``), then timed flat at both grades (``make flat-classes``).
The comparison is the same commit's own build without the change.

At the tree step the slices' clock pins arrived at 326 ps (west column) to 410 ps (east column) at SS, against 323 to 332 ps without the change, and the top's registers stayed at a mean of 504.5 ps.
The top's registers then lay 46.7 ps before the slices' pins plus their insertion, against 6.7 ps after without the change.

.. list-table:: flat timing at 769.2 ps, worst path of each class (ps)
   :header-rows: 1

   * - class
     - setup at SS, without
     - setup at SS, gradient
     - hold at FF, without
     - hold at FF, gradient
   * - D
     - +20.4
     - +38.9
     - +52.4
     - +56.7
   * - store read
     - +22.4
     - +24.9
     - +42.9
     - +71.7
   * - ``ld_`` inputs
     - +26.6
     - -28.6
     - +35.5
     - +54.4
   * - ``op_bus`` inputs
     - +76.6
     - +26.4
     - +40.3
     - +51.7
   * - X1
     - +263.7
     - +151.3
     - +36.3
     - +48.4
   * - X2
     - +212.3
     - +196.8
     - +54.6
     - +23.0
   * - check results
     - +242.7
     - +157.7
     - +65.6
     - +83.3
   * - ``st_`` outputs
     - +131.5
     - +174.2
     - +26.3
     - +2.1
   * - ``retry_`` outputs
     - +80.6
     - +135.5
     - +25.0
     - +1.3
   * - scan outputs
     - +67.8
     - +143.7
     - +27.8
     - +4.0

The top had 22,501 cells against 22,329, and its port registers lay 28.5 ps from their mean against 27.9 ps.

Result
------

D gained 18.5 ps and the store read 2.5 ps, but the ``ld_`` inputs lost 55.2 ps and missed by 28.6 ps.
The port budgets count from the mean arrival of every register, and in flat timing the slices' registers are most of them, so the mean moved later with the east slices while the ``ld_`` capture registers stayed where they were.
Hold at FF fell to +23.0 ps on X2, the broadcast from the spine registers into the later slices, and to +1.3 ps on the outputs, whose budgets count from the same mean arrival.
The store read gained little, because its worst paths start in the west slices, which the gradient does not move.

The gradient was not taken.
Without it, the release's own build already meets every class at 769.2 ps with at least +20.4 ps in flat timing (D), so no class needs what the gradient gives, and the ``ld_`` inputs cannot pay for it.
