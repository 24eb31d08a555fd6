Memory bypass and closure
=========================

In ``test_mode`` every RAM is disabled, so before this change each of the
768 read-data registers of the sixteen wrappers captured an unknown value,
and the scan check compared those bits only as unknown. The wrappers now
load a fold of the RAM's registered inputs in capture (specification, Test,
Memory bypass). The same change took the reset term out of the clock gate
of ``regfile_config``, which had served only a two-state simulator, and
every bench now starts both resets high and asserts them after time zero.

Scan check, bypass off and on
-----------------------------

The scan check now fails on any unknown captured bit. It was run once on
the two netlists of the earlier release (commit ce69903), which have no
bypass, and failed as it must::

    scan: final netlist, 3072 unknown bits in 4 capture patterns
    FAIL final: 3072 unknown bits in capture, in 16 registers
    FAIL place_detail: 3072 unknown bits in capture, in 16 registers
    scan check: fail

On the netlists of the last layout in run record *Layout of the memory
bypass netlist* every captured bit is known, and the two netlists capture
the same values::

    scan: final netlist, capture pattern 1 of 4, 3262 bits changed, 0 unknown
    scan: place_detail netlist, 0 unknown bits in 4 capture patterns
    scan: capture pattern 4 of 4 equal
    scan check: pass

``make check-scan-bad`` keeps a case of its own for the new rule
(``scan_capture_unknown.txt``), which ties one flop's D input to an unknown
value in a copy of the placed netlist.

Other results on that layout
----------------------------

=================================  =====================================================
Check                              Result
=================================  =====================================================
Equivalence of the stitched        equivalent (exit 0), ``scan_en`` held at 0, 16 RAMs
netlist to the RTL                 compared at their pins
Four-state reset simulation        pass, 0 unknown samples in 300 fabric cycles
Memory BIST on the final netlist   pass
Activity of the RTL                pass (``make check-activity``)
=================================  =====================================================

Synthesis gives 60,462 cells and 11,888 registers, 2,233 cells more than at
the earlier freeze, and the sign-off command counts 60,446. In the fixed
outline the starting utilization is 53.2% by the floorplan stage's
derivation, against 52.3% for the frozen netlist. The outline itself was
not moved.

What was not run
----------------

These runs were made in the working tree. The full sign-off and every own
check were then run from a clean checkout (run record *Release 1.0*).
