Placement repaired against the sign-off modes
=============================================

The frozen build missed the placed-timing bar of -0.35 ns in ``func`` at
the slow corner (``freeze_build``: -0.679 ns, three ``u_regfile.rdata``
endpoints). This run changed only the detailed placement stage and rebuilt
every stage after it at the frozen RTL (commit 32db50c), on four threads.

Diagnosis
---------

The stage repaired against the layout constraints, which leave the mode
pins free. There ``test_mode`` reaches the reset pins through the reset
bypass with a 10 ns input budget on a 6.944 ns clock, which gives paths of
-5.5 ns that no repair can meet, and the repair spent its effort on them.

A first try read the three sign-off modes at both corners, as the stages
from the clock tree on do, and repaired slew and load with the mode pins
freed. The repair then reached +0.145 ns, but legalization moved some of
the new buffers by up to 141.9 um and the placed slack fell to -0.952 ns,
on the same register read path::

    _048373_/Y (sg13g2_nor4_1)    1.41 ns
    rebuffer8594/X (sg13g2_buf_1) 0.91 ns
    u_regfile.rdata[0] D          slack -0.95 ns

The kept stage repairs a second time from the legal places and legalizes
again; the second legalization moved nothing (largest displacement 0 um).

Figures
-------

=============  ===========  ========  ===============  ==================================
Stage          Setup (ns)   TNS (ns)  Hold fast (ns)   Notes
=============  ===========  ========  ===============  ==================================
place_detail   +0.431       0.000     --               ideal clocks, ``make timing``
cts            +0.367       0.000     +0.024           116 spare groups before it
global route   +0.481       0.000     +0.041           85 tracks over on 72 gcell edges
detailed       +0.372       0.000     +0.017           0 violations, 0 antennas
eco            +0.381       0.000     +0.050           one round, for two slew misses
=============  ===========  ========  ===============  ==================================

The placed ``func`` figure at the slow corner, read by ``make timing`` with
placement parasitics and ideal clocks::

    TIMING place_detail func setup_wns 0.431 setup_tns 0.000 hold_wns -0.734 hold_tns -720.524
    TIMING place_detail shift setup_wns 20.254 setup_tns 0.000 hold_wns 0.228 hold_tns 0.000

Its worst path is now the carrier NCO's phase adder of link 3 (+0.43 ns).
The placed hold figure is with ideal clocks, before the tree.

The first sign-off of this layout (``make signoff`` in the working tree)
failed the slew limit at the slow corner on two pins of one net, an
``sg13g2_a22oi_1`` driving 440 um of wire to an ``sg13g2_nand4_1`` (3.33 ns
against 2.51 ns; the flow's extraction read 2.94 ns). The ECO stage then
looked only at setup, hold and antennas, and passed the routed database on.
It now also counts slew and load violations, and its one round buffered
the net and repaired hold to its margin, for the figures in the table. The
design area is 2,323,629 um2 at placement and 2,466,323 um2 at the end.
