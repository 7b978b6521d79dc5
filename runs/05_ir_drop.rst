Static IR drop
==============

The drop limit is 3% of the supply on each rail at the workload's power. Two
placements of the bumps missed it on the routed layout, and a denser mesh
under the bumps then met it with 1.80%.

The workload run (the sustained stream of 256-order levels) gives 102.7 mW at
the typical corner, which is 3.3 W/mm2 over the 0.031 mm2 die and about one
and a half times the 60 to 75 mW that the plan assumed. The SRAM power is the
locked estimate (1.2, 3.5 and 4.0 mW a macro), because the macros have only
typical views, so the figure is an estimate.

Bumps
-----

Each rail is fed from 16 um bumps over the M9 straps of that rail, five feed
points a bump along the strap (``scripts/bump_sources.py``). The first grid
started at the south-west corner and stopped at the last M9 strap, 20 um
short of the east edge, so the east level banks and the top rows were up to
40 um from a bump of their rail. The second grid is centred on the die with
43.2 um between bumps of one rail and the two rails offset by half a pitch.

=========================  ===============  ===============
Sign-off ir                Corner grid      Centred grid
=========================  ===============  ===============
Bumps VDD / VSS            15 / 12          24 / 15
Worst drop VDD             6.29% (44 mV)    4.89% (34 mV)
Worst drop VSS             7.56% (53 mV)    5.03% (35 mV)
Worst VDD place            clock buffer at  clock root buffer
                           (167, 133)       at (103, 61)
=========================  ===============  ===============

The centred grid was run with the grid that meets DRC (four-cut M5 to M8
stacks). The first column was run with the earlier grid, whose stacks had
about twenty cuts.

Cause and fix
-------------

With the centred grid the worst points lay within 15 um of a bump, so the
drop was in the grid under M9 rather than in the spread between bumps. The
current reached the rails through 291 M5 to M8 stacks a rail, of four cuts
each since the DRC fix, and then along M5 straps 10.8 um apart. The grid was
made denser under the same bumps: M5 straps every 5.4 um a rail, and M8 and
M9 straps 2.0 um wide every 10.8 um a rail (the widest that the grid
generator takes on these layers), in ``flow/pdn.tcl``.

=========================  ===============  ===============  ===============
Sign-off ir                Corner grid      Centred grid     Denser mesh
=========================  ===============  ===============  ===============
Bumps VDD / VSS            15 / 12          24 / 15          24 / 15
M5 strap pitch a rail      10.8 um          10.8 um          5.4 um
M8, M9 straps a rail       1.6 um / 21.6    1.6 um / 21.6    2.0 um / 10.8
Power                      102.9 mW         102.7 mW         102.6 mW
Worst drop                 7.56% (VSS)      5.03% (VSS)      1.80% (12.6 mV)
Setup at SS, routed        +2.3 ps          +12.2 ps         +1.2 ps
=========================  ===============  ===============  ===============

The denser M5 straps take signal tracks, and routed setup fell to +1.2 ps by
the flow's report, with no router marker. DRC on the new grid was run on the
same 65 windows and found nothing beyond the stock rules. Not measured: the
drop by layer, which the sign-off report does not give, and current density,
which the kit does not limit.
