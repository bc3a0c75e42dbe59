Hand-off of release 1.1 and the unit timing view check
=====================================================

``make handoff check-unit-liberty check-unit-liberty-bad`` ran twice in the clean build of
233b0f4: first (handoff-2a) at commit ed0b974, on the top of 233b0f4 with the ECO's second
round, and again (handoff-2b, with ``make -k``) at commit 2f6a4ec, after the top was rebuilt
with the exact pin boxes and the ECO applied again (``runs/eco-3.rst``). Each took about a
minute and a half, with four threads a session.

handoff-2a
----------

.. code-block:: text

   handoff frozen: PASS, 25 files in build/handoff/frozen
   handoff eco: PASS, 25 files in build/handoff/eco
   unit liberty flat SS: 141 drivers without parasitics (at most 3935)
   unit liberty view SS: FAIL, setup csr_req differs by -6.01 ps; hold csr_req differs by +5.02 ps

``check-unit-liberty-bad`` did not run in it, because make stopped at the failing check.
Sixteen of the eighteen figures lay within the check's 5 ps. The hold path from the register
port ``csr_req`` was reported at both sides (``report_checks -from csr_req -path_delay min
-format full_clock_expanded``). In flat timing the port's driving cell put 21.20 ps on the port
net, which carried 18.14 fF to its input buffer ``input13``, with a slew of 67.5 ps at the far
end. Into the view's pin the same driver gave 27.46 ps and a slew of 57.4 ps. The difference of
6.26 ps lies on the port net. The view holds that net as one lumped pin load, and flat timing
reads it as a distributed RC net, whose resistance shields part of the load from the driver.

handoff-2b (release 1.1)
------------------------

.. code-block:: text

   handoff frozen: PASS, 25 files in build/handoff/frozen
   handoff eco: PASS, 25 files in build/handoff/eco
   unit liberty flat SS: 149 drivers without parasitics (at most 3932)
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing
   unit liberty view SS: FAIL, hold ray_in_valid differs by -202.57 ps
   unit liberty bad: the check fails on the hold of ray_in_valid, as it must

The rebuilt top placed ``csr_req``'s input buffer differently, and its two figures now differ by
-3.77 ps (setup) and +3.73 ps (hold). The cause above still stands: a port net with a large
load makes the view differ from flat timing, and the check's 5 ps leaves 1.2 ps here.

============================  ==========  ============================  ==========
Figure, view less flat        ps          Figure, view less flat        ps
============================  ==========  ============================  ==========
setup ``ray_in_valid``        -0.19       late ``leaf_valid``           -1.51
hold ``ray_in_valid``         -0.14       early ``leaf_valid``          +1.16
setup ``node_rsp_data[0]``    +1.61       late ``node_req_valid``       -1.88
hold ``node_rsp_data[0]``     -2.10       early ``node_req_valid``      +1.24
setup ``tmax_valid``          +1.49       late ``ray_in_ready``         -2.39
hold ``tmax_valid``           -2.01       early ``ray_in_ready``        +0.98
setup ``csr_req``             -3.77       late ``csr_ack``              -0.25
hold ``csr_req``              +3.73       early ``csr_ack``             -0.01
============================  ==========  ============================  ==========

The clock insertion delay, the mean over the registers, that each view was written with:

=========  ===============  ===============  ===============  ===============
Corner     Slice frozen     Top frozen       Slice ECO        Top ECO
=========  ===============  ===============  ===============  ===============
SS         216.1 ps         486.4 ps         219.4 ps         494.0 ps
TT         157.6 ps         364.2 ps         160.0 ps         369.8 ps
FF         124.6 ps         292.7 ps         126.5 ps         297.1 ps
=========  ===============  ===============  ===============  ===============
