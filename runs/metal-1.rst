Metal stage on the base (metal-1, metal-2)
==========================================

The metal stage moves the four straps that differ between release 1.1's and revision B's IDs
(IDCODE bits 28 and 29, APB ``ID`` bits 0 and 1) to their other tie cell and routes only their
nets, in a scratch session that holds every other wire as special wires (metal-trial). These runs
were ``make metal`` in the working folder, metal-1 on the base of spare-2 and metal-2 on that of
spare-3.

.. code-block:: text

   metal: strap u_tap.g_version[0].u_strap (version bit 0) from 1 to 0, net base_kept_net_4
   metal: strap u_tap.g_version[1].u_strap (version bit 1) from 0 to 1, net base_kept_net_5
   metal: strap u_apb.g_revision[0].u_strap (revision bit 0) from 1 to 0, net base_kept_net_16
   metal: strap u_apb.g_revision[1].u_strap (revision bit 1) from 0 to 1, net base_kept_net_17

metal-1
-------

The scratch route held 48,775 nets and routed the four with 0 violations, and the ECO wire
comparison passed with every other net unchanged. Sign-off gave 27 passed. Its frozen group passed
all 7 items (base_layers, ports, pins, pin order, outline, placement, clock tree), and hold at FF
read +7.3 ps. Two faults came from the base (tdi's port buffer, and 4 cells counted added and 4
removed because each strap's open cell had no connection), and both were fixed there (spare-1).

metal-2
-------

Sign-off's routing group on the first product of spare-3 found one violation that the scratch
route had not shown:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 ... _00260_ and base_kept_net_5 at 80.520 30.375 um

The router placed a pin access patch on M2 beside the load pin of IDCODE bit 29's net, 3 nm from
the corner of a via of the held net _00260_. The router's check of the scratch database found
nothing there, so the held special wires do not show that corner to the pin access patches.
Growing the held vias' metal by 9 nm in the scratch session left the patch where it was and made
three new spacing violations against the grown shapes, so it was dropped.

The finish session now runs the router's check (``drt::check_drc``) on the real shapes around the
moved nets. A violation that involves a moved net fails the session and names the other net,
which the next route, of at most three, routes with the moved ones. metal-2 needed two routes:

.. code-block:: text

   metal: violation Corner Spacing between net:_00260_ net:base_kept_net_5 on M2 at 80.5190 30.3660
   metal: net _00260_ released for the route
   metal: router check around the moved nets: no violation that involves them
   nets before 48806, after 48806, rerouted 9, removed 0
   nets compared 48797, differing or missing 0
   ECO WIRES PASS

The nine listed nets are the four strap nets, _00260_ and the four one-pin nets of the open tie
cells, which change cells and carry no wire. Every other net keeps the base's wire exactly. Each
scratch route took about 30 s at 8 threads. The product's nets_rerouted goal is 5, with this
reason in its configuration.
