Bank routed at QUEUE_DEPTH 7
============================

The depth-7 bank of run 04 was taken through the clock tree, timing repair,
global and detailed routing and GDS with `make bank-final` on 8 threads
(about 74 minutes, 54 of them in detailed routing).

=================================  ==========  ============  ==============
figure                             placement   global route  final
=================================  ==========  ============  ==============
setup slack, slow corner           +91.8 ps    +21.1 ps      +3.8 ps
hold slack, fast corner            -1.1 ps     +5.0 ps       +1.1 ps
overflow or DRC count              0           0             0 DRC
cells                              20,100      \-            22,397
=================================  ==========  ============  ==============

Diagnosis. The worst path at every stage runs from the W2 line register
through about six levels of the 256:1 scoreboard lookup and the accept term
to the decode of the written bits (734 ps of arrival when placed). About
2,400 hold buffers went in, mostly on scan inputs and on input pin registers
whose minimum input delay is 0. A 15 ps hold margin ran out of buffers
(RSZ-0060), so the margin is 5 ps.

Next. Register a one-hot decode of the line beside W2, which takes the
decoder and most of the fan-out off the worst path. The hold margin of
+1.1 ps is below the 4 to 6 ps that a block loses when timed flat with the
top.

Not checked. The whole sign-off run of the bank (slack with its own
extraction, IR drop, DRC and LVS) was not run on this layout.
