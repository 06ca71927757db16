Top floorplan check, release 2.0 release build
==============================================

``make top-check-final`` (``scripts/check_floorplan_top.py`` on the routed top) in
R7, the release build of release 2.0 (``make signoff`` at commit 6b63520, the
floorplan-top step, 2026-12-27). The lines on the outline, the channels,
the ports and the supplies, as the check printed them::

  check_floorplan_top: paros_pmu in build/paros_pmu/6_final.odb, die 255.74 x 325.62 um
  ok    a blockage on M1 marks the northeast notch
        notch from (107.57, 121.23) um
  ok    the notch is blocked on every routing layer 
  ok    no row reaches into the notch 
  ok    no cell or macro lies in the notch 
  ok    no signal or supply wire enters the notch 
  ok    no pin lies in the notch 
  ok    channel between u_slice0 and u_slice1 is 10.03 um
  ok    channel between u_slice0 and u_slice2 is 10.00 um
  ok    channel between u_slice2 and u_slice3 is 10.01 um
  ok    every port is on its side 
  ok    prof_clk is 0.54 um from the notch's inner corner
  ok    the flow routes signals up to M7 (level 7)
  ok    no signal pin lies above M7 
  ok    no signal wire lies above M7 
  ok    VDD reaches M9 and no higher (level 9)
  ok    VDD has no block pins, so its drop is judged from the feed points (0)
  ok    VSS reaches M9 and no higher (level 9)
  ok    VSS has no block pins, so its drop is judged from the feed points (0)
  ok    297 feed points of VDD in signoff/paros_pmu.toml lie on its M9 straps 
  ok    210 feed points of VSS in signoff/paros_pmu.toml lie on its M9 straps 
  check_floorplan_top: all passed
