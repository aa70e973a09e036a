eco-1: hold ECO on the routed database
======================================

RTL at commit 149df9b (frozen). Routed database of commit 4031fce's flow,
then the new ECO stage (``make eco``, ``flow/eco_hold.tcl``), then the
final stage. Whole sign-off run ``signoff-4`` on the result, at the
commit that added the stage.

Cause
-----

Sign-off of commit 4031fce's layout (``signoff-3``) passed with +6.3 ps of
hold at FF, into the write data of an interleaver macro. The clock tree
stage repairs hold to 15 ps on placement wires, and the routed wires took
up to 7 ps of that back. At FF, 189 endpoints stood under 15 ps on the
routed layout (one corner loaded, ``func.sdc``), most of them scan inputs
and macro data pins:

::

   ECO before:
   worst slack min 8.2
   worst slack max 49.0

Fix
---

The ECO stage reads the routed and filled database (``5_3_fillcell``),
extracts it, reads the flow's constraints at both corners and repairs hold
to the flow's margin of 15 ps, with setup held to its margin of 10 ps.
Cells that kept their master are locked while the new and resized ones
are legalized. Every net that touches a new, resized or moved cell loses
its detailed wires and is routed again from an incremental global route.
Fill and the supply connections follow, and the result becomes
``5_route``, which the final stage reads.

::

   [INFO RSZ-0046] Found 189 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2672 hold buffers.
   ECO cells: 2672 added, 449 resized
   ECO nets: 6029 routed again
   ECO after:
   worst slack min 15.5
   worst slack max 48.9
   ECO route violations: 0

The 2,672 buffers add 0.6% to the cell area (15,862 to 16,013 um2 in
sign-off's count). Power stayed at 89.5 mW.

A second try repaired each sign-off mode in turn in one session instead
of the flow's constraints. It was dropped:

- Read after ``func.sdc``, the shift mode kept the divided clocks at their
  muxes, and the session read -111.8 ps of hold and -1,903.7 ps of setup
  in shift. With every clock deleted between the modes, shift read +11.4
  ps, and the repair then inserted 2,480 buffers for its one endpoint
  under 15 ps. Those took functional setup from +49.0 to +16.2 ps, since
  shift checks setup against its own 10 ns period.
- The functional mode alone gave the same 189 endpoints and 2,672 buffers
  as the flow's constraints.
- The stage report after the final stage had read +9.7 ps at FF after the
  first try. With FF alone in the session the same layout read +15.5 ps.
  The difference is the divided clocks' latency, which takes the slow
  corner's delays up to the divider when both corners are loaded.

Results
-------

======================= ============ ============
figure                  signoff-3    signoff-4
======================= ============ ============
setup slack             +61.2 ps     +61.1 ps
hold slack              +6.3 ps      +14.8 ps
cell area               15,862 um2   16,013 um2
power                   89.5 mW      89.5 mW
wire length             579,598 um   581,360 um
router violations       0            0
======================= ============ ============

``signoff-4`` ended ``SIGNOFF PASS`` with 29 checks passed. The worst hold
is now at FF, from ``request_data[3]`` into the first channel buffer's
second macro, and at SS +30.8 ps. A rebuild from the stage's committed script gave
a final DEF and netlist equal byte for byte to those that ``signoff-4``
read.

The recorded run ``signoff-5`` on the same layout gave the same figures
(``excerpts/signoff-5.txt``), and the project's seven own checks passed on
it (``own-checks-5``, ``excerpts/own-checks-5.txt``), among them capture
hold +30.9 ps at SS and +15.5 ps at FF, and the read-back of the views
written with the timer setting of ``views-2``.
