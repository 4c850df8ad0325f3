Scan input buffers at scan stitching
====================================

Run ``place-20``: the placement stage of commit f115ac8 (``make flow-place``, four threads) in a
scratch folder, from ``route-19``'s synthesis and floorplan with their stamps, so that only the
placement stage ran. The same stage then ran again in the flow's own folder at eight threads as
the first stage of ``route-20`` and gave the same cell count and slack.

Why
---

The whole sign-off of ``route-19`` failed ``port_buffers`` on ``scan_in[3]`` (run record Whole
sign-off of route-19): the RTL leaves ``scan_in`` unread, so the flow's port buffering finds no
load on it, and scan stitching joined each port straight to its chain's first flop. Hold repair
happened to put a buffer on the other fifteen. The ECO stage buffers such ports after routing
(run record Timing ECO on route-19), but its detailed route has not ended, so the fix goes to
scan stitching (``flow/scan_stitch.tcl``), which already buffers the ``scan_out`` ports: a
``scan_in`` port that no buffer follows gets a BUFx4 inside the core by its pin.

Result
------

.. code-block:: text

   [INFO FLW-0935] Stitched 25944 scan flops into 16 chains over 4 phases; 976 on the register clock, 107 clock gates cloned.
   Standard cells                     142092
   Setup WNS at SS                    32.6 ps
   Setup TNS at SS                    0.0 ps

An own odb reading of the placed database (script not committed) found every one of the 16
``scan_in`` ports driving a single ``scan_in_buffer_N`` (BUFx4) and no other load. Against
``route-19``'s placement: 142,092 cells (142,076), setup +32.6 ps at SS (+31.4). The floorplan
check passed 19 of 19 items on the placed database. The scan description generated from it
differs from the committed one only in the database's name: chains, lengths, phases and
inversion are unchanged, since the buffer does not invert.

Not done: a route of this placement to GDS and sign-off on it. ``route-20`` has reached global
route (runs table).
