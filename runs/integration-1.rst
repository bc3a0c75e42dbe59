Release 1.3 integrated
======================

integration-1 builds release 1.3 from the merged changes of spares-1, power-trace-1, unit-view-1,
frozen-trim-1 and metal-trial-1, in one build folder, and runs sign-off's slack and electrical
groups on each new slice with ``--only``. It found two faults that none of those runs showed alone,
and both were fixed before the clean run of the release (signoff-make-6).

Slice hold
----------

With the spare cells and the capped clock clusters together, sign-off read +4.3 ps of hold in the
slice, under the floor of 5 ps, at an SRAM data input where the flow read +7.4 ps:

.. code-block:: text

   Startpoint: u_batch_ctrl.held_record[98]$_DFF_P_
   Endpoint: u_ray_store.g_bank[1].u_sram.u_ram
        1    9.0904    0.0445    0.0269    0.2018 v _42117_/Y (OAI22x1_ASAP7_75t_R)
                       0.0350    0.0050    0.2068 v u_ray_store.g_bank[1].u_sram.u_ram/wd_in[34] (fakeram7_128x64)
                                           0.0043   slack (MET)

The flow reads hold at this input 3.1 ps better than sign-off, against 2.2 ps in release 1.2, so
the slice's hold margin went from 7.2 to 8.4 ps. The next build stopped in power recovery, whose
check keeps hold at the margin: the routed slice held 8.5 ps, and recovery's new wires took the
same input to 8.38 ps. The repair on the routed wires now aims 0.3 ps above the margin.

Front end spares
----------------

The spare check failed the top on its distance rule: the register front end lies inside a fence
that keeps every cell of another group out, and the plan gave it flops and clock gates alone. 355
of its 451 cells lay more than 15 um from a spare NAND2, the worst 72.9 um. The plan now gives the
fence the combinational kinds at the channel's pitches, 14 of each 15 um kind and 5 of each 30 um
kind, and the top's largest distances are 12.4 to 14.6 um against 15 um and 19.9 to 25.3 um
against 30 um.

Figures
-------

===========================  ==================  ==================  ==================
Figure                       First build         Hold margin 8.4     Repair 0.3 above
===========================  ==================  ==================  ==================
slice setup at SS, sign-off  +20.2 ps            stopped in recovery +21.9 ps
slice hold at FF, sign-off   +4.3 ps                                 +5.7 ps
slice hold, flow, routed     +7.4 ps             +8.5 ps             +8.8 ps
slice ECO setup / hold                                               +25.0 / +5.1 ps
===========================  ==================  ==================  ==================

The slice ECO's +5.1 ps is the worst hold of any corner, and it lies at SS; at FF it is +7.4 ps.
The top was built once, in 12 min 55 s, with the clock trim stage, the register port's buffers at
their pins and the front end's spares. Its flow figures after the round on sign-off's parasitics are
+47.7 ps of setup and +16.8 ps of hold. Its sign-off figures are signoff-make-6's. The slice of the
clean run is byte for byte this build's.

Not run here: whole sign-off of any level, which signoff-make-6 ran.
