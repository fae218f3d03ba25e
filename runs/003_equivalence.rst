Equivalence of the placed netlist
=================================

The check compares the placed netlist, after scan stitching, with a
reference written from the RTL, with ``scan_en`` held low and ``scan_out``
removed from both sides. The first attempt on the full design ended with no
answer after 13.5 minutes:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found ... ladder left out: no stage is read.
   stage read: in/stages/read.v:10066: instance u_attr_buffer.u_sram_a0.u_macro
   (fakeregfile_128x64) in module utiel_tsu: fakeregfile_128x64 is defined nowhere

The stage netlists that synthesis writes to guide the check name the SRAMs
but do not declare them, so the checker dropped every stage and searched
without a guide. Adding the SRAM Liberty files to the job instead was
refused, because the reference already declares the SRAMs as boxes. The
flow now reads the SRAM models as black boxes in synthesis and appends the
reference's box declarations to each stage netlist.

=====================  ==================  ==========
Figure                 Before              After
=====================  ==================  ==========
verdict                inconclusive (2)    equivalent (0)
wall time              13.5 min            under 1 min
=====================  ==================  ==========

The pass holds for functional mode only. Shift through the chains is not
proved here, and glitches on clocks and resets are not looked for
(``control_rule: off``, needed for the two clocks).
