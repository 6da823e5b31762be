views_03: SDC views counted their port budgets from the wrong register
=======================================================================

The SDC views of ``release_1_0`` were written from the final database with
the constraints read before any wires. The source constraints take each
port delay from the register whose clock arrives nearest the mean arrival
of its clock, and without the SPEF that pick is made on a tree with no
wire delay. The integration note listed the result as a known limit: the
functional view counted ``clk`` budgets from a register 11.9 ps earlier
than the source constraints at SS. The view check could not see it,
because it also read the constraints ahead of the SPEF and compared only
the clocks and the two worst slacks.

Database: the final database of ``release_1_0`` (commit ``47ca17f``) with
its SPEF, the same as in ``views_02``. Nothing was rebuilt. Each session
was run by hand from a scratch folder.

Changes
-------

- ``flow/views.tcl`` reads the SPEF before the constraints of each mode,
  as sign-off does.
- The view check's SDC step reads the SPEF first too, and compares, for
  each clock, the worst setup and hold slack of paths from the inputs and
  to the outputs, within 5 ps. Clock periods must match exactly and the
  set of figures must be the same.
- ``make check-views-fails`` also offers the functional view with every
  ``-reference_pin`` removed (``tests/cases/sdc_no_reference.sed``) and
  needs the check to fail on the ``clk`` input setup figure.

Before and after
----------------

The release's own views fail the new check in every mode. The views
written with the SPEF first pass it, every figure equal to the source's.

.. list-table:: Functional and scan-shift figures at SS (ps)
   :header-rows: 1

   * - mode
     - figure
     - source constraints
     - release view
     - new view
   * - ``func``
     - inputs ``clk`` setup
     - 124.0
     - 137.0
     - 124.0
   * - ``func``
     - inputs ``clk`` hold
     - 74.3
     - 63.4
     - 74.3
   * - ``scan_shift``
     - worst hold
     - 31.9
     - 21.0
     - 31.9
   * - ``scan_shift``
     - outputs ``clk`` setup
     - 5605.6
     - 5583.0
     - 5605.6
   * - ``scan_shift``
     - outputs ``s_axi_aclk`` setup
     - 5624.9
     - 5614.0
     - 5624.9

.. code-block:: text

   release views:  FAIL inputs clk setup is 137.0 with the view, 124.0 with the source constraints
                   FAIL 2 item(s) of step sdc at slow        (func, mbist)
                   FAIL 6 item(s) of step sdc at slow        (scan_shift, scan_capture)
   new views:      PASS towanda_lmc_func.sdc gives the clocks, worst slacks and port figures of its source constraints
                   (and the same for mbist, scan_shift and scan_capture)
   fault:          FAIL inputs clk setup is 190.8 with the view, 124.0 with the source constraints

The release view was optimistic on the ``clk`` input setup by 13 ps: a top
timed with it would have given the quantizer and coder inputs 13 ps more
than the block's own constraints allow.

The reference registers of the new views are
``u_fwd_pass.lb_wdata[59]$_DFFE_PP_/CLK`` (``clk``),
``u_regs.s_axi_rdata[19]$_DFFE_PP_/CLK`` (``s_axi_aclk``) and
``u_tap.dr_shift[18]$_DFFE_PN0P_/CLK`` (``tap_tck``). Sign-off, on its own
extraction of the same layout, picked ``u_rev_pass.q5_low2[2][2]`` for
``clk``, ``u_regs.s_axi_rdata[19]`` for ``s_axi_aclk`` and
``u_tap.dr_shift[31]`` for ``tap_tck``. Registers near the mean are many,
and two extractions can rank them differently. In our timing of the
release database at SS the two picks differ by little, and the old one by
13 ps:

.. list-table:: Clock arrival at the reference registers, SS, our SPEF (ps)
   :header-rows: 1

   * - register
     - picked by
     - late
     - early
   * - ``u_fwd_pass.lb_wdata[59]``
     - new view
     - 299.16
     - 257.87
   * - ``u_rev_pass.q5_low2[2][2]``
     - sign-off
     - 299.63
     - 257.63
   * - ``u_core_reset.u_stage1``
     - release view
     - 286.16
     - 246.98
   * - ``u_tap.dr_shift[18]``
     - new view
     - 62.40
     - 51.98
   * - ``u_tap.dr_shift[31]``
     - sign-off
     - 62.97
     - 52.27
