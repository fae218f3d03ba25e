Early sign-off on the placed DEF
================================

The early sign-off run reads both modes' constraints on the placed DEF with
ideal clocks. The first run failed one item in each mode:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
     fail derate/func: fakeregfile_128x64 -early -cell_check,
     fakeregfile_64x64 -early -cell_check: the derate helps, by 10%

An early derate of 0.90 on the SRAM checks shortened their hold requirement.
It is now 1.10, the pessimistic side, in both constraint files.

=====================  ===========================  ===========================
Item                   Before                       After
=====================  ===========================  ===========================
lock                   pass                         pass
placement (taps)       pass                         pass
constrained            pass (19 of 19)              pass (19 of 19)
exceptions             pass (3 of 3)                pass (3 of 3)
sdc                    fail (19 of 21)              pass (21 of 21)
verdict                SIGNOFF FAIL                 SIGNOFF PARTIAL
=====================  ===========================  ===========================

The run notes that the resets are timed by ``set_max_delay`` alone, with no
port budget, as intended. Slack, clocks, parasitics and the other groups are
not part of an early run.
