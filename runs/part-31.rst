Partition pin via stage (run part-31)
=====================================

Run part-30 closed the partition's timing on the repaired RTL but left 2
markers after its second detailed route, both on M4 at channel 3's
``ram_data[72]`` pin (``rd_out[72]`` of the RAM): a short to the RAM and a
spacing marker to the RAM's VDD. The RAM's data pins are 36 nm stubs of
M4 at the RAM's edge (x 148.730 to 148.766 um for this pin). The router
came down M5 on the track at x 148.764 um and put its VIA45 there, 2 nm
inside the pin's inner end. The via's M4 pad is 46 nm wide, so it reached
21 nm past the pin into the RAM's obstruction.

Two mends were tried on run part-30's detailed route (``5_2_route.odb``,
before fill), each in a work folder of its own at 8 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Result
   * - Reroute (``flow/part/reroute.tcl``, outside the flow)
     - Removed the marked net's wires and ran the global and detailed
       router incrementally
     - The router's passes covered the whole design (203 violations after
       the first, 2 from the third on) and ended after 35 min with the
       same 2 markers at the same place
   * - Pin via stage (``flow/part/pin_via.tcl``, commit 8ddfd90)
     - Moved the via and the 3.6 um M5 wire above it from x 148.764 to
       148.716 um, the nearest M5 track where the pad stays within the
       pin, and stretched the M4 wire at the M5 wire's other end by 48 nm
     - The router's checker on the box of the change (x 147.7 to 149.8,
       y 73.1 to 78.7 um) reads the 2 markers before the move and 0 after

The flow's partition repair recipe now runs the pin via stage between
the detailed route and the fill cells. Run part-31 is run part-30's
detailed route through that stage and the flow's fill, final and GDS
stages (6 min), then ``signoff run --record``: SIGNOFF PASS, 28 checks
passed.

.. list-table::
   :header-rows: 1

   * - brt_part
     - Run part-30
     - Run part-31
   * - Routing (``signoff run``)
     - 2 markers
     - 0 violations, 0 opens, 0 shorts in 46,038 signal nets
   * - LVS, DRC
     - pass
     - pass
   * - Setup at SS, TT, FF
     - +6.0, +118.2, +178.1 ps
     - +6.0, +118.2, +178.1 ps
   * - Hold at SS, TT, FF
     - +22.2, +12.1, +4.4 ps
     - +22.2, +12.1, +4.4 ps
   * - Shift mode, setup at SS
     - +6.56 ns
     - +6.56 ns
   * - IR drop, VDD and VSS
     - pass
     - 0.372% and 0.370% (0.5% allowed)
   * - Slew, worst at SS
     - pass
     - 0.3145 ns (0.32 allowed)
   * - Power, full load
     - 11.271 mW
     - 11.271 mW (8.752 mW the RAMs)
   * - Wire length
     - 286,780 um
     - 286,780 um
   * - Verdict
     - OPEN (routing)
     - PASS

The partition's timing views written from run part-31 (``make
part-views``, one corner a session) are byte for byte those written from
run part-30, so the top's floorplan inputs do not change. The net is a
RAM output into an AND2, with no port on its path.
