Slice clock tree: SRAM clock pins
=================================

The slice's tree is built from the ``clk`` pin at the middle of the north edge
by the tree builder, with clock wires estimated as M5 and a skew bound of
40 ps. It reaches 10,952 flops, 256 tag-store clock gates and the eight SRAMs.
The question was how to keep the SRAM clock pins from being clocked far ahead
of the flops, as a separate macro tree would be.

The first attempt took the SRAM clock pins off the net before the tree was
built and hung each one afterwards on the leaf net whose driver stood nearest.
The nearest leaf of the westmost list bank stood 33 um away, and the long leaf
wire made that bank late. Left on the net, the SRAMs were balanced with the
registers by the tree builder itself. Both runs are on the 11,060-flop netlist
before the last RTL change, at the slow corner, on estimated wires:

==============================  ==================  ==================
Figure                          Hung on a leaf      Left on the tree
==============================  ==================  ==================
register mean arrival           256.4 ps            261.0 ps
latest SRAM, from the mean      +68.0 ps (list 0)   +14.5 ps (list 3)
earliest SRAM, from the mean    +13.6 ps (ray 1)    +4.7 ps (ray 2)
hold skew, SRAM to register     -117.3 ps           -60.4 ps
hold buffers                    2,342 + 96          2,120 + 56
==============================  ==================  ==================

.. code-block:: text

   cts: u_list_store.g_bank[0].u_sram.u_ram clk on clknet_leaf_38_clk, 33.1 um from its driver
    122.37         network latency u_tag_store.g_row[100].value[4]$_DFF_P_/CLK
           349.76 network latency u_list_store.g_bank[0].u_sram.u_ram/clk

The SRAMs therefore stay on the tree. ``cts.tcl`` and ``route.tcl`` print every
SRAM clock pin's arrival against the register mean at both corners and stop
when one is more than 40 ps away. On the current netlist the SRAMs lie within
-11.9 and +12.8 ps of the mean at the slow corner after routing.

Tree and repair on the current netlist
--------------------------------------

.. code-block:: text

   [INFO CTS-0018]     Created 433 clock buffers.
   [INFO CTS-0901]  Latency 259.8 - 282.2 ps, skew 22.4 ps, largest slew at a register 45.4 ps, wire 15076 um
   [INFO RSZ-0046] Found 991 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2372 hold buffers.
   cts: worst slack 27.1 ps, total negative slack 0.0 ps, worst hold slack 6.3 ps

Most hold repair sits between input pins and their first registers (the
``bcast_node`` register alone has 256 ends), because the constraints give
every input a minimum delay of 0 from the mean clock arrival. The rest is on
scan links. The buffers add 306 um2 (2.5% of the cell area) and take the
slice from 61% to 63%.

=======================  ==============  ==============
Figure                   Stitched        Clock tree
=======================  ==============  ==============
worst setup slack        +19.5 ps        +27.1 ps
worst hold slack         (ideal clock)   +6.3 ps
cell area with macros    12,009 um2      12,315 um2
utilization              61%             63%
=======================  ==============  ==============

Slack after the tree is on estimated wires, with both corners loaded and the
port budgets taken from the built tree. Skew that routing adds was left to the
routed run.
