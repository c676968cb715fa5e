Metal stage route, trial on release 1.1 (metal-trial)
=====================================================

The metal stage must route the moved strap nets and hold every other wire exactly. The
detailed router reworks neighbours and clock trunks when an ECO routes a few nets on a routed
block (revision B's ECO reworked 67 nets it was not asked to route), and a FIXED wire type does
not stop it. We tried the scratch route of flow/metal_route.tcl on release 1.1's finished layout
of this session's working build (final DEF digest bb17dd27d489bd91, equal to signoff-5's), before
the base existed. The scripts were those of 6c46dfc.

- Four signal nets of three or four pins (``_08797_``, ``_16129_``, ``_21690_``, ``_27674_``)
  lost their wires in a copy of the database, which was written as the patched DEF.
- The scratch session read the DEF with the LEFs, turned every other net's wire into special wires
  (48,523 nets), and ran global and detailed routing at 4 threads.
- flow/metal_finish.tcl encoded the four new wires on the patched database, and
  checks/eco_wires.py compared its DEF with release 1.1's.

The first runs stopped on two faults in the script. The wire decoder's rectangle call takes four
output arguments, which SWIG offers neither in Tcl nor in Python, so patch rectangles are read from
the wire's own data (opcode 14 and its three operands). We checked this on 3,001 nets with 4,720
patches: the count from the data equalled the decoder's on every net. The decoder's rule call
crashes on a path without a rule, so the rule is read only at its own step.

.. code-block:: text

   metal: nets held as special wires: 48523
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   nets before 48535, after 48535, rerouted 4, removed 0
   nets compared 48531, differing or missing 0
   ECO WIRES PASS

The scratch route took 49 s and the encoding 13 s. The held wires are drawn from the decoder's
points with the layer's width and a half-width extension at each end, as the router writes them,
so they stand for the real shapes. Sign-off's drc on the product is the check of that.
