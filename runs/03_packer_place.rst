Top level first placement
=========================

The top was synthesized with the banks as black boxes and placed on a 432 x
216 um die. The banks sit at a 96.768 um pitch, north row R0 and south row MX,
with 9.504 um plain channels between them covered by placement and routing
blockages. The bank abstract was written from the bank's clock-tree database,
because the routed bank did not exist yet.

.. image:: ../doc/images/packer_placed.png

From the reports::

    cells at synthesis 16,101, placed with taps and buffers 18,266
    tns max 0.00
    wns max 0.00
    worst slack max 72.38
    Design area 55650 um^2 61% utilization.

Channel demand, from the global-route guides, against the plan's 18 usable
tracks per um of M4 and M6:

=====================  ==================  =================
channel                tracks at 18 /um    nets crossing
=====================  ==================  =================
spine (22.68 um)       408                 351 to 382
north and south strip  379                 254 to 275
=====================  ==================  =================

Diagnosis. The three paths nearest the limit are the release decision (the
eight windows ANDed and the head selected, +72 ps), the open handshake from
its 445 ps input budget (+73 ps), and the ingress line check (+102 ps). The
spine is the tightest channel at about 90% of its usable tracks. Global
routing shows no overflow. Worst hold at the fast corner is -24.7 ps before
any hold repair.

Fix. The scan stitch script searched through the banks' inputs for
synchronizer stages and ran for over an hour; it now stops at hard macros.

Not checked. Clock tree, routing and flat timing. The figures rest on the
interim bank abstract.
