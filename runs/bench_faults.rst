Bench faults at rounding edges
==============================

Two faults in the carry-save arithmetic were put into copies of the tree
and the bench was run on each (``signoff run signoff/rbi.toml --only
bench``, 8 threads, on this project's machine, 2026-12-27). Neither copy
was committed.

.. list-table::
   :header-rows: 1

   * - fault
     - vectors
     - result
   * - ``rbi_carry_save``: every carry row filled with the wrong low bit
       (``CARRY_FILL = (l % 2 == 1)``), each sum one LSB high per
       full-adder group
     - 3099be2
     - 15 of 15 passed
   * - the same
     - 1882cc5
     - BENCH FAIL in ``test=axes``: momentum word 1 of body 22 read
       ``ffdf1d08`` against ``ffdf1d06``
   * - ``rbi_scale_dt``: constant row ``+ 2`` in place of ``+ 3``, each
       time-step product one LSB low
     - 1882cc5
     - BENCH FAIL in ``test=axes``: momentum word 1 of body 23
   * - none (the RTL as committed)
     - 1882cc5
     - 15 of 15 passed

The ``axes`` vectors of 1882cc5 add two bodies at rest in the lab axes,
each pushed at one site in the first step so that the kick's torque
product ``tau K`` is ``2^25 - 1`` and ``2^25`` modulo ``2^26``
(``model/make_cases.py``, ``torque_rounding_body``). Bodies 22 and 23
are those two. The ``rbi_scale_dt`` fault was not run on the vectors of
3099be2.
