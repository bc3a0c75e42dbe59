Slice placement: paths from cfg_slice
=====================================

After the RTL of ``span_issue`` changed, placement ended with 1,900 endpoints
short of the clock:

.. code-block:: text

   Startpoint: cfg_slice[2] (input port clocked by clk)
   Endpoint: u_span_stack.entry[22][44]$_DFFE_PP_
                         625.0  625.0 v input external delay
                               1236.3   data arrival time
                              -54.2   slack (VIOLATED)
   [WARNING RSZ-0062] Unable to repair all setup violations.

The violating endpoints by start and end were nearly all the same port:

====  ===================================
Ends  Path
====  ===================================
1653  cfg_slice to u_span_stack
157   cfg_slice to u_list_reader
23    cfg_slice to u_allocator
10    g_lane to g_lane
====  ===================================

``span_issue`` compares the registered broadcast requester number with
``cfg_slice`` straight from the port, and the result steers the pop and the
pushes of the span stack (17 levels after the port). With half the period
outside the slice, the compare has 550 ps left. ``cfg_slice`` is tied to the
slice's number at the top and never switches, so the constraints give paths
from it two cycles (``set_multicycle_path 2``, hold at 1). A register on
``cfg_slice`` in the RTL would remove the need for the exception.

========================  ==========  =========
Figure                    Before      After
========================  ==========  =========
worst slack               -54.2 ps    +74.2 ps
total negative slack      -77,206 ps  0 ps
violating endpoints       1,900       0
utilization               62%         62%
========================  ==========  =========

Slack is with ideal clocks, before the clock tree. Hold was not judged.
