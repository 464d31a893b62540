R3: timing repair on the routed root
====================================

S3's root misses setup by 22.7 ps on 5 endpoints and hold by 10.1 ps on 12
input ports, both small enough for a repair on the routed database. We tried
one on a copy of S3's ``5_2_route.odb`` (before fill), as a script run in
the flow's environment (4 threads): extraction with the platform's rules,
read for both corners; setup repair in functional mode; hold repair with
the test controls free; legalization of the new and resized cells with
every other cell locked; the wires of the touched nets destroyed; routing
again.

Our extraction reads the same worst setup as sign-off's, and the repair
itself worked:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Setup, functional mode, SS
     - -22.7 ps (``rdb_data[55]``), 6 endpoints
     - +7.4 ps, 6 cells resized (5 of them to a faster threshold voltage)
   * - Hold, worst corner, test controls free
     - -7.7 ps on 73 endpoints under the 10 ps margin (``command_high[18]``)
     - +7.2 ps, 17 hold buffers
   * - Cells new, resized or moved by legalization
     -
     - 65, on 132 nets

The routing did not. With the touched nets given to an incremental global
route and then to the detailed router, the router's first round reached
1,570,961 violations and thousands of broken nets, and then crashed (exit
139). With a full global route in place of the incremental one, it reached
611,678 violations at 30% of its first round, and we stopped it. The
detailed router run alone on the same database as loaded, with no change
at all, found 25 violations at half of its first round. So the global
route after the edits, which gives every net new guides, is what sets the
router against the existing wires, and run E2's ECO attempt met the same
(1,277,374 violations). The flow does not carry the repair.

Next to try: the repair in the global-route stage's own session with
margins that cover the difference to the routed result, or guides written
only for the touched nets. The difference is large on the root's update
ports: on the loaded routed database their hold read +1.6 ps with the
constraints as the global-route stage had left them, and -7.7 ps once the
constraints were read again over the extracted parasitics.
