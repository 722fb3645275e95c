r05 four-state reset check
==========================

``make reset-check`` runs the top's RTL from power-up in the four-state simulator, with every input idle and both resets low. From the fourth compute edge of reset on, and for 64 cycles after both resets are released, no control output (``ls_ready``, ``ls_credit_valid``, ``est_valid``, ``est_sop``, ``hreadyout``, ``hresp``, scan outputs) may be unknown, ``ls_credit_port`` and ``est_port`` must be known after reset, and ``ls_ready`` must be high 64 cycles after it.

.. code-block:: text

   80 samples of the control outputs checked
   BENCH PASS

The check was seen to fail on a copy of the RTL whose header sequencer lost the reset of its valid pipeline:

.. code-block:: text

   [60000] FAIL idle: port outputs 00 xx, scan outputs 000000000000000000
   BENCH FAIL

Not run yet: the same check on the synthesized and routed netlists, where an unknown start state also reaches the SRAM addresses. That needs the cell models of every threshold flavour and waits for the routed layout.
