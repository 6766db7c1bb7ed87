March order on the two-port macros
==================================

The register files' march engines ran each read/write element in ROWS + 1 cycles, reading row
k in the cycle that wrote row k-1. March C- finds every idempotent coupling fault only if each
operation of an element sees the writes before it. With the pipelined order, a fault from row
k-1 (aggressor) to row k (victim), or from k+1 to k in a descending element, is read before the
aggressor's write lands and then overwritten, so it is never seen. A Python copy of the order
missed 252 of the 48,384 idempotent coupling faults of a 64-row macro (adjacent rows, the two
bits of opposite parity), and none once the element runs as on the single-port banks.

The bench's BIST report now has an ``adjacent`` round with such a fault in a ``next`` pointer
macro (18), a free list (21) and, as a control, slice bank 2, all present at once. On the RTL
before the change, the run ``bistreport`` failed:

.. code-block:: text

   BIST-REPORT adjacent index=18 level=top ... planted=41/9/0<40/4/0 result=00000002 row=0 FAIL
   ERROR cycle 74841: BIST 18 reads 00000002 in the adjacent round, expected 00002906
   BIST-REPORT adjacent index=21 level=top ... planted=0/9/1<1/4/1 result=00000002 row=0 FAIL
   ERROR cycle 75066: BIST 21 reads 00000002 in the adjacent round, expected 00000006
   BIST-REPORT adjacent started=24 failing=2 expected=2,18,21 FAIL

The fix is in the engine (``qm_march``): every read/write element reads a row in one cycle and
writes it in the next, on the two-port macros as on the banks, and the pipelined order is
removed. A free list's test takes 1,280 cycles in place of 776, and a pointer macro's 2,560 in
place of 1,544, both inside a bank's 5,120. This is a change after RTL freeze, with the failing run as its reason. With it, all twelve
runs of the top's bench pass (``signoff run --only design,bench``), and the round reads:

.. code-block:: text

   BIST-REPORT adjacent index=18 level=top ... planted=41/9/0<40/4/0 result=00002906 row=41 pass
   BIST-REPORT adjacent index=21 level=top ... planted=0/9/1<1/4/1 result=00000006 row=0 pass
   BIST-REPORT adjacent started=24 failing=2,18,21 expected=2,18,21 pass

The slice's engines already ran this order, so their function is unchanged.
