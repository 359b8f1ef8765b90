Placement checks seen failing
=============================

The placement stages stop on four kinds of fault: a constraint that names nothing, an unconstrained endpoint, an
illegal macro placement and an unconnected supply pin. Each was seen to fail once, two of them on real faults met
while the stages were brought up and two on inputs broken on purpose.

Unconstrained endpoints
-----------------------

After the scan swap, ``check_setup`` reported every SI pin as unconstrained, because the chains are stitched only
after placement::

    Warning: There are 6177 unconstrained endpoints.
    Error: global_place.tcl, 7 check_setup is not clean

SI pins that sit on no net are now counted apart and allowed until stitching, and so are the top's scan outputs,
which the ports drive low until then. Any other unconstrained endpoint still stops the stage.

Illegal macro placement
-----------------------

The first top floorplan put P4 to P7 in MX, but the partition's abstract from ``write_abstract_lef`` states no
symmetry, so the check refused it::

    Error: global_place.tcl, 8 illegal macro placement: g_bank\[4\].u_port is in MX, which its LEF does not allow; ...

The views step now adds ``SYMMETRY X Y`` to the abstract, because the partition is designed to be mirrored along
the top's north edge.

Names that match nothing and open supply pins
---------------------------------------------

A copy of the port's functional SDC with ``req_valid`` misspelt, and a placed port database with one cell's VDD
pin disconnected, were read by the same procedures that the stages use::

    SEEN: /tmp/bad.sdc: 1 names match nothing
    SEEN: 1 supply pins are not connected, first _16208_/VDD

Repeatability and CI time
-------------------------

``make ci-flow ci-targets`` ran in a copy of the work tree with an empty build folder in 2 min 33 s (4 threads).
Every stage output matched the main build byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, first 12 digits, in both builds
   * - 1_synth.v
     - f6347eb6ca92
   * - 2_floorplan.odb
     - 6895e4a29a02
   * - 3_pdn.odb
     - 931facf5bc4d
   * - 4_scan.odb
     - 79d1375568bf
   * - 5_1_gpl.odb
     - 58ad54d221c4

A stage is redone when the hash of its inputs changes, so touching a script without changing it redoes nothing.

Not checked here
----------------

The placement stages time the functional mode only. The shift SDCs were read by hand and by the early sign-off
check (see the record on constraints). In shift, OpenSTA reports the registers behind clock gates as unclocked,
because a gate whose test enable is held high passes no rising edge there, so our own ``check_setup`` cannot judge
that mode at the top.
