=====================
Scan shift simulation
=====================

Every chain of a level is checked twice. ``tools/scan_shift/scan_shift.py`` first traces the netlist
from each ``scan_in`` port to a ``scan_out`` port. The trace follows buffers, inverters, lockup latches
and the SI to QN path of each SDFH flop, and it descends into a partition through its scan ports. This
gives each chain's length and whether it inverts. Every scan flop must lie on exactly one chain, and the
lengths must equal those that the stitch printed in the flow log. The same netlist is then simulated in
Icarus with ``tools/scan_shift/scan_shift_tb.sv``, and every bit shifted in must come out after exactly
the traced length.

The targets are ``make scan-shift-aec_lane``, ``scan-shift-aec_shared`` and ``scan-shift-aec_top``. The
netlist is written from the level's database of stage ``SCAN_STAGE`` (``3_place`` unless given), or is
named by ``SCAN_NETLIST_<level>``. The top is simulated with its partitions' netlists, so its 16 chains
run from its own ports through all four lanes and the shared partition. Results go to
``build/scan_shift/<stage>/<level>/`` (``scan_shift.log``, ``sim.log`` and ``chains.txt``, which lists
each chain's flops in order).

Bench
=====

Each chain of n flops gets n + 64 bits of its own xorshift pattern. The bit sent at shift k must appear at
``scan_out`` after shift n + k - 1, inverted when n plus the inverters on the chain is odd, so every bit
of the pattern passes every flop. An unknown counts as a wrong bit. When a chain fails, the bench
searches every ``scan_in`` pattern at every lag and prints where the pattern did arrive.

The controls change on the falling edge of ``clk``, eight cycles apart:

===================  ===========  =====  =========  =======
phase                cycles       rst_n  test_mode  scan_en
===================  ===========  =====  =========  =======
functional reset     8            0      0          0
test mode            8            0      1          0
reset released       8            1      1          0
shift                2n + 64      1      1          1
capture              8            1      1          0
===================  ===========  =====  =========  =======

Here n is the longest chain. ``reg_clk`` is driven with ``clk``, and ``reg_rst_n`` with ``rst_n``. All
other inputs are held low.

The bench asserts that ``scan_en``, ``test_mode`` and ``rst_n`` each keep their value for at least 6
``clk`` cycles after every change, up to the end of the run. The flow's multicycle of 6 from these
ports is valid only under that rule.

Cell models
===========

The combinational cells come from the kit's RVT models, renamed for the LVT and SLVT cells, which have
the same function. The SRAMs use the models in ``sim/``. The SDFH flops, the clock gates and the latches
use models written in the generator, with nonblocking updates, because the kit's flop models lose bits
behind a clock tree in a zero-delay run. Their UDPs update in the same region as the clock buffers, so a
flop late in the tree takes its neighbour's new value. On the lane, with the kit's SDFH and ICG models
swapped into ``cells.v`` by hand:

=======  =========================================  ==============
stage    kit's models                               bench's models
=======  =========================================  ==============
3_place  pass, 200 s                                pass, 92 s
4_cts    chains arrive after 1983 and 1981 shifts,  pass, 110 s
         for 1985 and 1984 flops
=======  =========================================  ==============

Verilator was not used. It has two states, so an open SI would read as a constant and not as an unknown.

Results
=======

These are the runs of the make targets on the ``3_place`` databases, and of the lane also on ``4_cts``.
Each run uses one core, on a machine that was also running other flows.

==========  =======  ======  ==========================================  ======  ========
level       stage    chains  flops a chain                               shifts  time (s)
==========  =======  ======  ==========================================  ======  ========
aec_lane    3_place  2       1985, 1984                                  4,034   98
aec_lane    4_cts    2       1985, 1984                                  4,034   115
aec_shared  3_place  4       1312, 1312, 1312, 1310                      2,688   127
aec_top     3_place  16      the lanes' and the shared partition's as    4,034   984
                             above, and the top's own 1207, 1207, 1207
                             and 89 (``reg_clk``)
==========  =======  ======  ==========================================  ======  ========

The lane's log reads::

    scan shift: build/aec_lane/logs/3_3_place_gp.log gives chains 0, 1 their traced lengths
    chain 0: scan_in[0] to scan_out[0], 1985 flops, 2049 bits, inverted, pass
    chain 1: scan_in[1] to scan_out[1], 1984 flops, 2048 bits, not inverted, pass
    SCAN SHIFT PASS

On the final netlists (``SCAN_STAGE=6_final``) of the routed partitions before their ECO and of the top's
first routed pass, every chain shifted through as well: the lane in 107 s, the shared partition in 120 s and
the top with all 16 chains in 1,243 s (4,066 clock cycles), with the same chain lengths as above::

    chain 14: scan_in[14] to scan_out[14], 1207 flops, 1271 bits, inverted, pass
    chain 15: scan_in[15] to scan_out[15], 89 flops, 153 bits, inverted, pass
    SCAN SHIFT PASS

The partitions' ECO adds buffers but no flop. The top's second routed pass was simulated on those
netlists (``make scan-shift-aec_top SCAN_STAGE=6_final``, with the lane's and the shared partition's
final netlists from their ECO stage): all 16 chains shifted through in 928 s, 4,066 clock cycles, with
the same chain lengths. The partitions' own runs on their ECO netlists were not repeated.
After the top's routed ECO (runs/top_eco.rst), which put hold buffers on scan inputs, the same run on the
ECO'd top netlist shifted all 16 chains through in 907 s, with the same lengths and 4,066 clock cycles.

The top holds 24,832 scan flops: four lanes of 3,969, the shared partition's 5,246 and its own 3,710.
Every one lies on a chain.

Bad inputs
==========

``make test-scan-shift`` runs each case in ``tests/cases/scan_*`` on the lane's netlist. A case damages
a copy of the netlist with ``tools/scan_shift/damage.py``, passes plusargs, or gives its own stitch log.
The run must fail and print the lines in the case's ``expect`` file, and its log is kept in
``build/scan_shift/cases/<case>/run.log``. Every case failed as it must on the ``3_place`` netlist. Two at
a time, the cases and the two partitions' runs took 8 minutes.

===================  ===========================================  ==================================================
case                 fault                                        lines that fail it
===================  ===========================================  ==================================================
scan_si_swap         SI of chain 0's flop 100 and chain 1's flop  ``chain 0 ends at scan_out[1]``,
                     300 swapped                                  ``scan_out[0] shows scan_in[1] after 2185 shifts``
scan_open_si         SI of chain 1's flop 500 left open           ``1484 of 3969 scan flops are on no chain``,
                                                                  ``64 of the last 64 bits unknown``
scan_missing_chain   the buffer to ``scan_out[1]`` tied low       ``chain 1 breaks after``,
                                                                  ``scan_out[1] shows no scan_in pattern``
scan_enable_tied     SE of chain 0's flop 700 tied low            ``2049 of 2049 bits wrong (2049 unknown)``
scan_clock_inverted  chain 0's flop 900 on the falling edge       ``scan_out[0] shows scan_in[0] after 1984 shifts``
scan_gate_enable     SE of the clock gate ``u_gate.u_icg`` tied   ``2049 of 2049 bits wrong``
                     low
scan_stitch_log      a stitch log that gives chain 0 one flop     ``chain 0 has 1985 flops in the netlist and 1 in``
scan_control_hold    ``+settle=3``                                ``control hold: test_mode changed 3 clk cycles
                                                                  after its last change``
===================  ===========================================  ==================================================

In the enable, clock and clock gate cases the trace passes, so the simulation alone finds them.

Not checked
===========

* Capture is not checked. The bench only shifts, and the capture phase only ends the run.
* The run has zero delay, so it says nothing about shift timing or hold. That is for sign-off's shift
  mode.
* The routed netlists do not exist yet. The top and the shared partition were run before their clock
  trees, and the lane also after its tree.
* The trace follows only buffers, inverters and latches between flops. A chain through any other cell
  is reported as broken.
* ``$isunknown`` in Icarus 13 misreads a bit of an array element (4 of 4 for a single unknown in a test),
  so the bench compares with 0 and 1 instead.
* The top's chain report (``reports/scan_chains.json``) gives ``"inverting": true`` for every chain, for
  the inversion at each flop. A chain of even length does not invert, so the bench takes the polarity
  from the trace. The top's four chains are of odd length now.
