Equivalence of the placed netlist
=================================

``make equiv`` proves the netlist of run 4 (commit 1143842, placed, 15,293
scan flops on eight stitched chains, placement buffers in) equal to the RTL.
The reference is the RTL without ``scan_out``, the netlist copy has
``scan_out`` as a wire, ``scan_en`` is held low and the three resets are
named. The first job named no reset and proved the pair in 56 s; naming the
resets took it to 20 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; ... boxes, compared at their pins alone: 24;
    instances dropped: 0 in the golden, 10378 in the candidate

The 10,378 dropped instances are the tap cells, which have no function.

The check was seen to fail on two broken copies of the netlist:

================================================= ================== ========
Change to the netlist                             Verdict            Time
================================================= ================== ========
An AND2 inside the scheduler made an OR2          INCONCLUSIVE (2)   23.8 min
The buffer on ``s_axi_rdata[5]`` made an inverter NOT-EQUIVALENT (1) 4.1 min
================================================= ================== ========

The first change ran into the 1,800 s budget without finding a run that
tells the designs apart (2,653 registers of the reference stayed unknown).
Exit 2 fails the build just as a difference does, so no wrong netlist can
pass, but an inner fault can cost the whole budget.

What was not checked: glitches on clocks and resets (``control_rule: off``,
as the design has three clocks), and the function of the macros, which are
compared at their pins.
