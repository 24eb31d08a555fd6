Layout on the outline of 52% starting utilization
=================================================

Release 1.0 kept the outline of the first RTL freeze, 2,376 x 1,584 um,
after the memory bypass had added 2,217 cells. Its starting utilization was
52.6% by the rule that the floorplan check now applies: the frozen
netlist's cells after the scan swap (1,220,447 um2) over the die less the
macros with whole 10 um halos (1,285,852 um2) and the keep-out. The earlier
figure of 53.2% also counted an allowance for hold repair, which is not
part of the starting netlist.

Cause and fix
-------------

The outline was derived on die steps of 12 by 8 um, and one such step
moves the starting utilization by 0.8 points, so 52% could not be reached
closer than that. The steps are now 3 by 2 um, the smallest in whole
microns that keep the ratio at exactly 1.5 and the keep-out, a quarter of
the height, on a 0.5 um grid. The nearest outline is 2,385 x 1,590 um with
a 397.5 um keep-out, at 51.97%. The floorplan stage prints the
derivation::

    netlist cells after scan swap       1220447 um2
    macros                              1052092 um2, 1285852 with 10 um halos
    free area needed at 52%            2347014 um2
    height sqrt((free + halos) / (1.50 - 0.0625)) = 1589.7 um
    derived outline 2385.00 x 1590.00 um, keep-out 397.50 um square (not used)
    fixed outline 2385.00 x 1590.00 um, keep-out 397.50 um square
    starting utilization 51.97% of 2348292 um2

``make check-floorplan`` reads the synthesized netlist and holds the
starting utilization to 52% within one die step (0.20 points). On the
outline of release 1.0 it fails::

    FAIL starting utilization 52.58% is more than one die step (0.21 points) from 52%

The channels, the macro columns, the pins, the straps and the supply taps
follow the die by query. The placed picture showed the same arrangement as
release 1.0, with the covariance column and the keep-out 7.5 um further
east and 4.5 um further north.

Figures
-------

Setup at the slow corner in ``func`` and hold at the fast corner, in ns.
Overflow is the global router's total congestion count. The new layout ran
on four threads from the netlist of commit 88c6203, and a clean checkout of
commit a1d519e reproduced the same figures at every stage.

=================  ==============  ==============  ===========  ============  ========  ==========  ============
Layout             cts             global route    detailed     routed ECO    Overflow  Flow hold   Design area
=================  ==============  ==============  ===========  ============  ========  ==========  ============
release 1.0        +0.247          +0.176          +0.089       +0.163        95        +0.059      2,516,477
2,385 x 1,590 um   +0.282          +0.190          +0.177       +0.188        152       +0.047      2,508,740
=================  ==============  ==============  ===========  ============  ========  ==========  ============

Global routing ended with 53 gcell edges above the adjusted capacity, all
with free tracks, and detailed routing with 0 violations and 0 antennas.
The congestion report lists 51 gcells, each over by one or two tracks, and
26 of them lie in the channel of covariance pair 3 (x 1,400 to 1,600 um,
y 260 to 295 um), where the engine's wires cross to the RAM pins. The
tightest area (109% of what detailed routing can fill) is in the west
column at (28.8, 230.4) um, between the code RAMs. Detailed routing cleared
both without violations.

Worst paths at sign-off, from the trial sign-off of the new layout in the
working tree and the clean-checkout run of release 1.0:

======  ===========  ==========================================  ============================================  ======
Layout  Check        Startpoint                                  Endpoint                                      Slack
======  ===========  ==========================================  ============================================  ======
1.0     setup, slow  ``u_cov_pair3.u_ram_a.gen_256x48.u_macro``  ``u_cov_pair3.u_ram_a.rdata[0]``              +0.134
new     setup, slow  ``u_cov_pair3.u_ram_a.gen_256x48.u_macro``  ``u_cov_pair3.u_ram_a.rdata[32]``             +0.170
1.0     hold, fast   ``u_cov_pair2.u_ram_a.bist_request_q``      ``u_cov_pair2.u_ram_a.gen_256x48.u_macro``    +0.050
new     hold, fast   ``u_weight_store.u_ram_a.bist_write_q``     ``u_weight_store.u_ram_a.gen_64x64.u_macro``  +0.045
======  ===========  ==========================================  ============================================  ======

The worst setup path is still a covariance RAM's read through the memory
bypass multiplexer into its read-data register, and the worst hold path a
BIST input register into its RAM.

Routed repair that stops when a round gains nothing
----------------------------------------------------

In release 1.0 the routed repair ran three rounds. The first took setup
from +0.089 to +0.163 ns, and the second and third gained nothing
(+0.163 ns both times) but rerouted 2,326 and 899 nets. The repair now
writes each round's database apart, and it becomes the stage's result only
when the next measurement shows that the round gained slack or removed a
violation without losing ground elsewhere. The first round that gains
nothing ends the stage, and its changes are dropped.

On the new layout the first round met every target (setup +0.188 ns
against the margin of 0.17 ns, hold +0.047 ns, the one slew violation
repaired), so the stage ended after it with 2,885 nets rerouted, against
7,428 in release 1.0, and a better result.

The dropping path was run once on purpose, on a copy of the routed database
with the setup margin raised to 0.24 ns in a scratch copy of the settings,
so that the rounds could not meet it::

    ECO round 1 found setup 0.177, hold 0.027, 0 antenna violations, 1 slew and load violations
    ECO round 2 found setup 0.177, hold 0.049, 0 antenna violations, 0 slew and load violations
    ECO round 3 found setup 0.180, hold 0.050, 0 antenna violations, 0 slew and load violations
    ECO round 4 found setup 0.179, hold 0.051, 0 antenna violations, 0 slew and load violations
    ECO round 3 gained nothing or lost ground, so its changes are dropped
    ECO result: setup 0.180, hold 0.050, 0 antenna violations, 0 slew and load violations

That scratch run's database was not carried further.
