Release 1.2 metal ECO
=====================

These files, with ``signoff/towanda_lmc_1_2.toml``, build release 1.2 and
run at its commit, ``df25798``, whose Makefile includes ``eco.mk``. From
release 1.3 on the layout is built from the RTL by the flow, so head's
Makefile and CI do not include them.

Release 1.2 reads version 2 in ``ID`` (0x544C_4D02) and in the TAP's IDCODE
(0x27A4_C001), and adds ``ERROR`` as bit 4 of ``STATUS``, the OR of the
three ``ERRORS`` flags. The change is made in metal only, on release 1.1's
final database, with nine spare cells of cluster 8. The plan's section
"ECO for release 1.2" derives each gate, its spare and its distances.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``rtl.patch``
     - the RTL change, applied to a copy of ``rtl/``
   * - ``tb.patch``
     - the bench's expected identifiers and the cases for ``ERROR``, applied
       to a copy of ``tb/`` and ``design.json`` after ``rtl.patch``
   * - ``edit.tcl``
     - the netlist change on release 1.1's final database: frees the nine
       spares and the tie nets of cluster 8, reconnects pins, removes the
       wires of the 25 changed nets and lists them
   * - ``route_held.tcl``
     - a scratch session from the edited DEF that makes every other net
       special, with its wires as special wires, and routes the changed nets
   * - ``splice_def.py``
     - puts the changed nets' new wires into the edited DEF, after checking
       that each joins the same pins
   * - ``load_def.tcl``
     - reads the spliced DEF as the ECO's database and sets the remaining
       spares dont_touch and firm again
   * - ``eco.mk``
     - the make rules and targets below

The base flow's finish stage then writes the final database, DEF, netlist,
SDC and SPEF of the release 1.2 tree, as it does for the base build.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make metal-eco-source``
     - patched copy in ``build/release_1_2/src``, and
       ``build/release_1_2/design.json`` for sign-off
   * - ``make metal-eco-synth``
     - synthesis of the patched RTL, the reference for equivalence
   * - ``make metal-eco``
     - the release 1.2 tree in ``build/release_1_2`` (``work``, ``eco``,
       ``final`` with GDS)
   * - ``make views``, ``make views-checksums``
     - the hand-off views of release 1.2, the release that ships, and their
       SHA-256
   * - ``make views-base``, ``make views-checksums-base``
     - the same for release 1.1's database
   * - ``make metal-eco-checks``
     - every own check on the release 1.2 tree
   * - ``make signoff``
     - release 1.1's database, the ECO, the sign-off command on
       ``signoff/towanda_lmc_1_2.toml`` and every own check on the ECO's tree
   * - ``make signoff-base``
     - release 1.1's database on the base configuration

Release 1.1's database is built by the unchanged flow into ``build/final``
and stays the frozen start of the change. Nothing in this folder writes to
the base tree.
