diff -ru a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -27,7 +27,7 @@
 
 At ``LANES = 8`` and without stalls, a 32x32 CU takes roughly 13,000 to
 18,000 cycles of ``clk`` including its window load, and all the cases together
-about 400,000. These figures are estimates from the model's candidate counts.
+about 690,000. These figures are estimates from the model's candidate counts.
 
 CU ``k`` of a case has ``cu_seq = (first_seq + k) mod 16``, and its window
 carries the same ``window_seq``. You can send any consecutive run of CUs of a
@@ -119,6 +119,21 @@
      - default
      - Consecutive CUs of mixed shapes for the reset tests, with
        sequence numbers that wrap. Spare bits carry random values.
+   * - ``exit_on``
+     - 6
+     - 10
+     - see below
+     - Ten 32x32 CUs of one configuration and different content (texture,
+       rotation, zoom, noise, flat, checker, inverse), with no candidate
+       skipped at the window edge and no round 0 replaced at any level. Every
+       CU costs the same 77 candidates. The early exit is on.
+   * - ``exit_off``
+     - 6
+     - 10
+     - see below
+     - The CUs and windows of ``exit_on`` with ``early_exit_off`` set, so that
+       every candidate is costed to its last row and each CU takes the same
+       time. The results equal those of ``exit_on``.
 
 The configurations that are not the default:
 
@@ -146,6 +161,12 @@
    * - ``config_b``
      - 0x1231 (ranges 1 and 3, full_step 2, quarter rotation-zoom only)
      - ``RATE1`` to ``RATE8`` 20k, the rest left at their defaults
+   * - ``exit_on``
+     - 0x3212 (ranges 2 and 1, full_step 2, both rotation-zoom rounds)
+     - default
+   * - ``exit_off``
+     - 0x7212 (as ``exit_on``, with ``early_exit_off``)
+     - default
 
 Files
 -----
