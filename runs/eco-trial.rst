Hold ECO on the routed database (eco-trial, withdrawn)
======================================================

The rehearsal left two hold misses at FF, both on scan port paths: scan_in[11] to the first SI of
its chain (-5.2 ps) and scan_out[3] from a tck flop (-5.5 ps in shift and capture). The flow had
met both with 5 ps of margin on placement parasitics, so the port wires lost about 10 ps between
the estimate and extraction.

eco-trial ran a scripted ECO stage (flow/eco.tcl at cb44efb) on the routed database of flow-2:
extraction with the platform's rules, hold repair in capture with a 2 ps margin, legalization of
the new buffers alone, removal of the wires on their nets, incremental global route and detailed
route.

.. code-block:: text

   before ss hold WNS 4.2 ps at u_sample_in.word_data[13]_reg/SI
   before ff hold WNS -5.9 ps at scan_out[3]
   [INFO RSZ-0032] Inserted 6 hold buffers.
   nets rerouted: 12
   [INFO DRT-0184] Done with 190444 vertical wires in 6 frboxes and 128753 horizontal wires in 3 frboxes.
       Completing 30% with 346823 violations.

The repair found the same endpoints as sign-off (within 0.4 ps), but the detailed router took a
guide for every net, from the incremental global route and again with a full global route first,
and routed the whole block over the existing wires. That is a full detailed route and more, so the
run was stopped and the stage withdrawn (652f954).

The misses are met before routing instead. The stitch now buffers every scan input, and the shift
and capture repairs see scan_in and scan_out with minimum delays 15 ps tighter than the SDC's. On
the flow-2 clock tree that added 13 buffers in shift (44 against 31). An ECO that reroutes only
the touched nets needs the other nets' guides kept out of the detailed router, which was not
tried.
