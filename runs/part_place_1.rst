part_place_1: first placement of the partition
==============================================

The partition was placed from a netlist of the RTL at commit b0b7904,
synthesized by the synthesis script into the layout's own build folder, because
``build/slp_part/synth.v`` did not exist yet. The constraint set was
``constraints/slp_part.sdc`` in its layout mode, at the slow corner with ideal
clocks. All stages ran through ``make place-part``, then the floorplan check and
an early sign-off run on ``3_place.def``.

The netlist has 17,012 cells and 3,902 flops, against the 25,000 cells of the
plan, so the die came out at 85.10 x 78.03 um rather than 94 x 86 um. Timing
met after placement, and a trial route found no place over 93% of what detailed
routing fills with ease.

=============================  ==========
figure                         value
=============================  ==========
setup WNS                      +10.3 ps
setup TNS                      0
hold WNS (ideal clocks)        -7.4 ps
starting utilization           53.9%
area after repair              3,884 um2
chains                         16, 243 to 244 flops
global placement               5.2 s at 4 threads
=============================  ==========

From the reports::

    worst slack max 10.26
    worst slack min -7.43
    Startpoint: u_projection.phasor_2[1]$_DFF_P_
    Endpoint: u_projection.a_low[21]$_DFF_P_
    The design will route. The tightest area, (6.8, 35.3) (9.1, 37.6) um, asks for 93% ...
    SIGNOFF PARTIAL slp_part (not signed off): 5 passed

The early sign-off run (lock, taps, exceptions, constrained, sdc) passed, on
the previous netlist of the same session (17,058 cells). It was not repeated on
this one. Hold is left to the clock tree stage, which repairs it on the built
tree. Routing, the clock tree and sign-off timing were not run here.
