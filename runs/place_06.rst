place_06: a buffer on every port
================================

``signoff_01`` failed the electrical check on 38 ports (``ac_ready``,
``q_valid``, ``s_axi_araddr[*]`` and others) that reached logic with no
buffer: placement buffered only the ports that repair happened to touch.

Fix
---

Placement now runs ``buffer_ports`` on every input and output right after
the chains are stitched, with ``BUFx4`` that repair may size. It leaves out
inputs under case analysis, so the scan enable and the TAP reset get their
buffer by ``insert_buffer``. The three clock ports drive the trunk and tree
root buffers that the tree stage puts in. Repairs later removed the scan
enable's buffer, whose net every mode holds constant, so each stage now
puts back a missing port buffer before it legalizes, and stops on any port
that still has none. The release build's placement log:

.. code-block:: text

   [INFO RSZ-0027] Inserted 215 BUFx4_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 319 BUFx4_ASAP7_75t_R output buffers.
   port buffer added on scan_en
   port buffer added on tap_trst_n

Port budgets
------------

The buffers add a cell to every port path. The final stage of the release
build (``release_1_0``, the flow's extraction, commit ``47ca17f``) reports
the worst slack through each interface, setup at SS and hold at FF in the
functional mode:

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - input setup
     - input hold
     - output setup
     - output hold
   * - quantizer (``q_*``)
     - 450 ps
     - 262.7
     - 23.6
     - 220.3
     - 85.6
   * - coder (``ac_*``)
     - 400 ps
     - 133.9
     - 29.3
     - 198.6
     - 48.6
   * - AXI4-Lite (``s_axi_*``)
     - 1.0 ns
     - 436.5
     - 12.7
     - 653.3
     - 53.4
   * - TAP (``tap_*``)
     - 8.0 ns
     - 11,677.1
     - 16.3
     - 1,766.2
     - 10,066.8

Every budget holds with the buffers in. The coder input (``ac_ready``,
which fans out to the output buffer's skid registers) keeps the least
setup margin. The sign-off command's electrical check on the same database
passed 25 of 25 items, every port with its buffer, and its slack check
passed every mode (``runs/release_1_0.rst``).

Placement slack of the release build, ideal clocks, was +58.5 ps at SS.
``place_05`` had +76.5 ps without port buffers, on the netlist before the
RTL fixes of ``synth_02``, so the two differ in more than the buffers.
