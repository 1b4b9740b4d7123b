Modes and clock gates
~~~~~~~~~~~~~~~~~~~~~

The mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis, and ``shift`` holds
both at 1 and clocks ``clk`` and ``hclk`` at 25 MHz. Every clock gate is a ``lory_clock_gate``
instance with its test enable on ``scan_en``, so all flops shift in ``shift``.

A gate's enable is a superset of the load condition of every register behind it, and the RTL keeps
each register's own load condition. A gated register therefore holds the value that it would hold
on the free clock, in every cycle. The units without a load condition of their own (the unload and
the three post-processing units) keep their gate open in every cycle in which any of their
registers would change, which includes the cycles that drain their pipelines. Enables are a flop
or a few gates of logic, because a gate's clock arrives earlier than its flops' clock by the depth
of its subtree.

Thirty-five gates are built. The seven of release 1.1 keep their place, except that the
post-processing gate ``u_drift/u_gate`` now clocks the drift corrector alone.

=====================================  ==========================================  ====================================
Gate                                   Enable                                      Sinks at ``W = 24``
=====================================  ==========================================  ====================================
``u_bank/g_quarter[q].u_gate``         Beat of an accepted segment at the          Accumulators and saturation flags of
                                       accumulate stage                            the quarter's taps, 315 or 270 flops
``u_bank/u_read_gate``                 Unload read, and the cycle after            Two read mux stages, 227 flops
``u_history/u_gate``                   Beat valid at the pin registers             Head delay and history, 95 flops
``u_cir0`` to ``u_cir5``/              The wrapper's request (``enable``)          Address and data pins, 40 flops each
``u_pin_gate``
``u_cir0`` to ``u_cir5``/              ``read_taken``, set in the cycle after an   Read data, 32 flops each
``u_read_gate``                        edge that read the macro
``u_steer0``, ``u_steer1``/            The wrapper's request                       Address, data and mask pins,
``u_pin_gate``                                                                     59 flops each
``u_steer0``, ``u_steer1``/            ``read_taken``                              Read data, 48 flops each
``u_read_gate``
``u_regs/u_write_gate``                ``reg_write``, or reset                     Configuration registers, 72 flops
``u_regs/u_record_gate``               ``record_produced`` or ``record_dropped``,  Last record and both record counts,
                                       or reset                                    96 flops
``u_frame/u_copy_gate``                ``copy_load``: ``reg_write`` of the cycle   Schedule, reference and midway copies
                                       before, set by reset                        and the schedule check, 31 flops
``u_frame/u_snapshot_gate``            Start beat, or reset                        Frame snapshot, 55 flops
``u_frame/u_post_gate``                ``finder_due``, or reset                    Post-processing copies, 68 flops
``u_frame/u_shift_gate``               ``unload_done``, or reset                   Shift table, 48 flops
``u_bridge/u_copy_gate``               ``start`` (synchronized request taken)      Transfer copy, 38 flops
``u_bridge/u_read_gate``               ``finish``                                  Read data holding register, 32 flops
``u_record/u_gate``                    ``record_load``, or reset                   ``aoa_record``, 64 flops
``u_unload/u_gate``                    Unload start, then until the last write,    The whole unload, 96 flops
                                       or reset
``u_finder/u_gate``                    Finder start, then until every stage has    The whole finder, 408 flops
                                       drained, or reset
``u_drift/u_gate``                     Each step of the drift corrector, its       Drift corrector and CORDIC,
                                       working states and the CORDIC, or reset     452 flops
``u_search/u_gate``                    Search start, then until the record is      The whole search, 454 flops
                                       loaded and every stage has drained, or
                                       reset
=====================================  ==========================================  ====================================

The pre-sums, the sample copies, the input stage, memory access, the frame and gap state, the
sticky status, the handshake flops of the bridge, ``aoa_valid``, and the enable, write and read pins
of the SRAMs with ``read_taken`` run on the free clock, 990 of the 4,997 flops on ``clk`` in the
synthesized netlist of commit 16798bd (1.1 had 2,227).

Enables
^^^^^^^

The finder's enable is the OR of ``finder_start``, ``post_abort``, its stage flags (``setup``,
``searching``, ``issuing``, the grant pipe and the valid flag of every pipeline stage),
``threshold_busy``, ``finder_done`` and a two-cycle delay of its flush. The search's enable is the
OR of ``search_start``, ``post_abort``, ``issuing``, a nonzero issue wait, the grant and pair pipes,
every valid flag of its pipeline, ``finishing``, ``record_ready`` and a three-cycle delay of its
flush. The drift corrector's enable is the OR of ``finder_start``, ``post_abort``, ``finder_done``,
the steps out of ``WAIT_MID`` and ``WAIT_LAST``, ``record_load``, the states ``READ`` to
``ROTATE``, its start pulses, its grant pipe and the CORDIC's busy and done flags. The unload's
enable is the OR of ``start``, ``armed``, ``read_request``, both tag valid flags and
``cir_write_enable``.

The cases that the enables must cover are these:

=============================  ==============================================================
Case                           Behaviour
=============================  ==============================================================
Reset                          Gates whose flops have a reset are open while ``rst_core_n`` is
                               low, so that the flops also take their reset value at a clock
                               edge. The SRAM and bridge gates clock flops without a reset and
                               stay closed: their requests come from flops that reset, and
                               ``read_taken`` clears synchronously with ``rst_early_n``.
First cycle after each reset   ``copy_load`` resets to 1, so the configuration copy takes the
                               registers' reset values at the first edge. Every other gate opens
                               only with its unit's work.
Register written in the cycle  The enable is high in the cycle of the write itself, so the edge
its gate closes                that ends it is delivered. A configuration write reaches the copy
                               one cycle later through ``copy_load``. A unit's last change (the
                               clear of ``finder_done``, ``record_ready``, ``cir_write_enable``
                               or a start pulse) happens at an edge whose cycle still holds the
                               flag in the enable.
Abort during post-processing   ``post_abort`` opens all three post-processing gates for the
                               flush, and the flush delays keep the finder and search open until
                               their first and last flags and coefficient word have settled.
                               The drift corrector stays open until its CORDIC is idle.
AHB read of a CIR or steering  The bridge's request raises the wrapper's enable in the cycle that
word while the pins are gated  it is issued, whether it wins the port or not, so the pins load
                               with the winner's address. ``read_taken`` opens the read data gate
                               at the edge after the macro read, two cycles before ``mem_done``.
AHB write of a steering word   The macro's output does not change on a write, ``read_taken``
                               stays low, and the read data keeps the last word read, as on the
                               free clock.
=============================  ==============================================================

The gate checks of the bench compare every gated group with a copy of its unit whose gates are
held open by the test enable, in every cycle of every bench run, and count the gated edges of every
gate against its enabled cycles.
