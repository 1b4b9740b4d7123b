Clock gate checks with release 1.3's function
=============================================

The clock gate checks (``make gate-checks``) run every bench run of ``design.json`` in the
four-state simulator with the gate checks bound in. Release 1.3 ran them only on 1.2's RTL, so
mainline's first CI run after the fold (clean clone of commit 4f0bd33) was their first run with
``STATUS.floor_rejected`` and with the cases ``floor_clear`` and ``floor_reset``. All twelve runs
failed the checks while the bench itself passed:

.. code-block:: text

   +test=ready +seed=1 | exit 1 | BENCH PASS | REVIEW CHECKS: 2990 errors; ...
   REVIEW CHECK ERROR at 1593.8 ns: configuration: u_regs outputs differs from its free-running shadow
   runs failing: 12

Two causes:

* The free-running shadow of the register file had no connection for the new input
  ``event_floor_rejected``, which the four-state simulator leaves at X. The shadow now takes the
  design's net, as it does for the other events. Sign-off's second bench, which runs the same
  checks in the two-state simulator on the markers run, sees an open input as 0 and had passed.
* With that fixed, the markers run still failed in ``floor_reset``, 20 cycles after the first core
  reset inside a search: ``u_cir1 read data differs from its free-running shadow``. The reset came
  while a read was at the macro. The wrapper's ``read_taken`` is reset, so the gated read register
  missed that word, while the shadow, whose gate is always open, took it. The two then differ until
  the next read, which both take. No unit uses a wrapper's read data except a fixed number of
  cycles after its own read, and every reader is reset with the wrapper, so the stale word is never
  used. The bench confirms it, with every record and CIR word of ``floor_reset`` compared after the
  reset. The compare of a wrapper's read data now waits, after a reset that cuts a read, for the
  wrapper's next read, and the checks print how many reads a reset cut.

We made no RTL change. After the fix all twelve runs pass with 0 errors, and the markers run counts
2 reads cut by a reset (``make gate-checks`` at commit 345d581). The compare still fails on a
bad input: a copy of the RTL whose 256x32 wrapper drops ``read_taken`` for address 7, with no reset
involved, failed the markers run with 980 errors (``sram read data: u_cir0 read data differs from
its free-running shadow``).

The narrowed compare does not check the read register in the cycles between a cut read and the next
read. That gap is a weakness of the check, and only the two cuts of ``floor_reset`` fall in it.
