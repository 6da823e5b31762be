cts_03: hold repair under every mode
====================================

The first full sign-off (``signoff_01``) failed hold in both scan modes on
two paths, from ``scan_in[1]`` and ``scan_in[2]`` to the first flop of their
chains:

.. code-block:: text

   hold/scan_shift/slow    -54.6 ps   scan_in[2] -> first flop of chain 2
   hold/scan_shift/fast    -32 ps

The tree stage, the routing stage and the ECO stage read only the
functional constraints. There the scan inputs carry ``set_false_path
-hold``, since the tester drives no scan port outside the scan modes, so no
repair ever saw these paths. They are short (port, one wire, SI pin) and
the scan-mode input delay counts from the mean clock arrival of about
300 ps.

Fix
---

From the clock tree on, every stage now reads the constraints of all four
modes, each at the slow and the fast corner (eight scenes), and repairs
setup and hold across them at once. Nothing is placed by instance name.
The stages print the worst slack of every scene before and after repair.
In the same change every switching port got a buffer, which adds one cell
to each scan-port path.

Results
-------

Tree stage of the experiment route_04b (the six-lane netlist of
``route_03``, placement parasitics, propagated clocks), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - hold before
     - setup after
     - hold after
   * - func, slow
     - 8.8
     - -27.9
     - 17.2
     - 28.8
   * - func, fast
     - 179.1
     - -28.1
     - 181.6
     - 15.0
   * - scan_shift, slow
     - 1764.4
     - -29.2
     - 1764.4
     - 28.5
   * - scan_shift, fast
     - 1873.9
     - -28.0
     - 1873.9
     - 15.0
   * - scan_capture, slow
     - 1764.4
     - -29.2
     - 1764.4
     - 28.5
   * - scan_capture, fast
     - 1873.9
     - -28.0
     - 1873.9
     - 15.0

mbist follows func within 1 ps. After routing and the flow's extraction
(route_04b, final stage) the worst hold was +27.5 ps (slow) and +13.0 ps
(fast) in func and mbist, and +22.0 ps and +13.0 ps in both scan modes.
The sign-off figures of the released database are in its own record.

The eight scenes make the tree stage slower: 5.7 minutes in route_04b
against 1.4 minutes for the same netlist with one mode, both on eight
threads beside other runs.
