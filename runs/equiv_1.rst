Equivalence of release 1.4's netlists
=====================================

Release 1.4 lists a partial proof of the CORDIC as a weakness: sign-off's RTL check rests 218 of
its 16,831 compare points on 20,000 random cycles. We built the release's netlists again and
checked which proof covers each of them, and where those 218 points lie.

Build
-----

The worktree stood at commit b793f7f, whose RTL, constraints, synthesis script and layout flow are
those of release 1.4. ``make synth flow-place`` and then ``make flow-final`` ran with
``NUM_CORES=4`` on the command line, which the flow takes, and with the pictures written into
``build/``. Synthesis took its own 4 threads. All three netlists equal the release run's:

=============================  ======================  ==============================
File                           SHA-256                 Release run
=============================  ======================  ==============================
Synthesized netlist            ``63b3ad351fa160b7``    equal
Placed DEF                     ``8bc472d0ac89249d``    equal
Placed netlist (from the DEF)  ``c7a9747e287957ed``    equal
Final DEF                      ``7b6c70763cbdacb6``    equal (the layout of 3d893b9)
Final netlist                  ``44aab1530b552caa``    equal
=============================  ======================  ==============================

The final GDS differs from the release run's in its date stamps alone (2,152 bytes, all in the
library and structure headers, with the same length).

Results
-------

============  ========================  =============  ===============================  ====  ======  ======================
Netlist       Check                     Against        Points                           Exit  Wall    Run
============  ========================  =============  ===============================  ====  ======  ======================
Synthesized   Equivalence checker       RTL            1,564 of 1,564 proved, 0 open    0     29 s    ``make equiv``, b793f7f
Placed        Equivalence checker       RTL            1,564 of 1,564 proved, 0 open    0     30 s    ``make placed-equiv``,
                                                                                                        b793f7f
Final         Equivalence checker       RTL            1,564 of 1,564 proved, 0 open    0     31 s    ``make final-equiv``,
                                                                                                        175ef94
Final         Sign-off ``equiv``        Synthesized    16,843 of 16,843 proved          PASS  31 s    sign-off, 175ef94
Final         Sign-off ``rtl``          RTL            16,613 of 16,831 proved, 218     PASS  518 s   sign-off, 175ef94
                                                       on random cycles
============  ========================  =============  ===============================  ====  ======  ======================

The sign-off run was ``signoff run signoff/lory_aoa.toml -j 2 --only rtl,equiv --out
build/signoff/equiv_only`` (SIGNOFF PARTIAL, exit 0, 8 min 43 s). Its points list is the release
run's, line for line.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 31 s
   PASS  rtl          7 of 7 items passed, 518 s
           note: not a full proof: 218 of 16831 compare points rest on 20000 random cycles
           (u_drift.u_cordic.turn_x, u_drift.u_cordic.turn_y, u_drift.u_cordic.turn_z and 215 more)
   rtl registers: 4906 of 5124 registers' next states proved equal to the RTL
   rtl random:    0 differences from the RTL in 64 random runs of 20000 cycles
   equiv registers: 5128 of 5128 registers' next states proved equal to the synthesised netlist

The equivalence checker does not pair registers. It proves that the netlist, from any power-up
state, gives the RTL's outputs, SRAM inputs and clock gate inputs from some state of the RTL under
every input sequence, with ``scan_en`` held at 0 and an x of the RTL free to take any value. Its
1,564 compare points are the 99 outputs, the 1,360 input pins of the eight SRAMs and the three
input pins of each of the 35 clock gates. No point was left open, none was decided by simulation,
and the checker's certificate was accepted in every run. None of these points belongs to the
CORDIC: its 70 flops (``x_reg``, ``y_reg``, ``z_reg``, the three step and turn copies, ``busy``,
``done``, ``rotate_reg``) are state inside the proof, which holds wherever they reach an output
or an SRAM. Sign-off's counts are per register bit: outputs, the next state, clock and reset of
each register, and the macro inputs: 99 + 3 x 5,124 + 1,360 = 16,831 for the RTL check, and
99 + 3 x 5,128 + 1,360 = 16,843 for the ``equiv`` check, whose report gives the items alone.

Where the 218 points lie
------------------------

Sign-off's RTL check sweeps its compare points with a solver that gives up on each after 3,000
conflicts (the script in the check's folder). The 218 undecided points are next states of
registers behind wide arithmetic, and only 34 of them are in the CORDIC:

=================  ==============================================================  =====
Unit               Registers                                                       Bits
=================  ==============================================================  =====
CORDIC             ``x_reg[17:1]``                                                 17
CORDIC             ``y_reg[15:2]``                                                 14
CORDIC             ``turn_x``, ``turn_y``, ``turn_z``                              3
First-path finder  ``square_i_cross``, ``square_q_cross``, ``word_power``          39
First-path finder  ``square_i_high``, ``square_q_high``, ``square_i_low``,         22
                   ``square_q_low``
Steering search    ``real_a``, ``real_b``, ``imag_a``, ``imag_b``                  100
Steering search    ``square_cross``, ``square_high``, ``square_low``               23
=================  ==============================================================  =====

The note names the first three points in name order, which are the CORDIC's. The release runs of
1.2 and 1.3 split the same way: 187 points as 4 in the CORDIC, 60 in the finder and 123 in the
search, and 185 as 3, 59 and 123. The CORDIC's share rose from 3 to 34 in 1.4, the release that
changed the CORDIC for the grade, and the finder and search kept theirs.

Planted faults
--------------

To see that the proof reaches those registers, ``make equiv-faults`` swaps one cell of the placed
netlist at a time and proves the copy. Each cell lies in the cone of one undecided point.

======================  ==========================  ===============================  ====  =====
Instance                Swap                        Cone of                          Exit  Wall
======================  ==========================  ===============================  ====  =====
``u_drift/_5630_``      ``xnor2_1`` to ``nor2_1``   CORDIC ``x_reg[10]``             2     667 s
``u_drift/_6647_``      ``nand2_1`` to ``nor2_1``   CORDIC ``turn_z``                2     675 s
``u_search/_14656_``    ``nand2_1`` to ``nor2_1``   search ``real_a[10]``            2     670 s
``u_finder/_6020_``     ``nand2_1`` to ``nor2_1``   finder ``square_i_cross[5]``     2     588 s
======================  ==========================  ===============================  ====  =====

``make equiv-faults`` at commit 175ef94 took 43 min 25 s and ended with ``0 of 4 planted faults
missed``. Every run ended with no answer and no trace. In each, the diagnosis named the RTL
register whose next state differs (``x_reg`` bits 10 to 17, ``turn_z``, ``real_a[10]``,
``square_i_cross[5]``) and named the swapped cell as a change that mends every difference. Exit 2
is not a pass, and the target counts it as a fault found. A first try swapped the ``xnor2_1`` for
an ``xor2_1``, whose output pin has another name, and the checker refused the netlist (exit 3)
within a second. The target therefore tells a refusal from a fault, and fails on it.

What was not checked
--------------------

* The equivalence checker's proof is not register by register. A run that pairs registers
  (strict mode) is refused while an x of the RTL may take any value, and without that it ended
  with no answer, on registers that it could not pair. Sign-off's ``equiv`` check is the
  register-by-register proof of the final netlist, against the synthesized one.
* Scan mode is not compared (``scan_en`` held at 0), and glitches, crossings and the inside of
  the SRAMs are not judged by the checker. Where the RTL gives an x, from reads that can pass the
  end of a vector in the unload and the memory access, the netlist may give any value.
* Sign-off's RTL check stays a partial proof. Its solver's limit is sign-off's own and is not a
  setting of the project. The 133 MHz and 150 MHz configurations give the same list (release
  run), and only the first was run here.
