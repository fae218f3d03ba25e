Placement at the slow corner and the threshold mix
==================================================

The flow placed the block at K = 4 with every flop swapped to its scan twin,
16 chains stitched, port buffers in and repair at SS with 5% OCV, 10% on the
SRAMs and 27 ps of setup uncertainty. Setup was met from the first run.

The worst path after repair ran through the reciprocal, and it used cells
that the flow bars:

.. code-block:: text

   u_setup.u_depth.u_recip.seed[7]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   rebuffer429/Y (INVxp33_ASAP7_75t_SL)
   remap8735/Y (AOI22xp33_ASAP7_75t_SL)
   ...
   u_setup.u_depth.u_recip.error[16]$_DFF_P_/D        21.8 ps (MET)

SLVT is held back until the last repair pass, to keep it well under the 28%
limit. Freeing the SLVT cells for that pass also freed their xp and x1p
sizes, which the flow bars everywhere else. The barred list is now set again
right after SLVT is let in. The slack fell by 16 ps, and SLVT fell from 16.8%
to 2.6% of the cells.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
worst setup slack      +30.9 ps    +14.8 ps
total negative slack   0           0
worst hold slack       +9.8 ps     +9.5 ps
SLVT cells             16.8%       2.6%
placed cells           47,861      48,017
=====================  ==========  ==========

Hold and setup here use ideal clocks and placement parasitics. The clock tree,
hold repair and the fast corner were not run. The SRAM timing rests on their
typical-only views and is an estimate.

The worst endpoints after the fix are all in the depth plane:
``u_setup.u_depth.u_recip.error[24]`` (+14.8 ps), ``u_recip.error[16]``
(+20.6 ps), ``u_setup.u_edge.u_box_hold.g_stage[0].value[56]`` (+21.3 ps)
and the magnitude registers of both FP adders (+23.8 ps and up).

The supply via stacks above M6 later took a cut pitch of 0.114 um. The
placement that followed gave +15.9 ps of setup slack with the same cell count,
and a fresh clone of the repository rebuilt a DEF identical to it.
