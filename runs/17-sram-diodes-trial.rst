Run 17: diodes beside SRAM address pins, a trial on run 16's database
======================================================================

Run 16's layouts pass the sign-off antenna and DRC checks, but the kit's
antenna deck with the diode credit taken from drivers that only a higher
metal joins flags eight SRAM address inputs and one hold cell input, four of
them over the ratio of 220 that may stand (worst ``u_jitter`` ``A_ADDR[4]`` at
271.1). Run 17 finds the cause and tries a fix in the repair stage on a copy
of run 16's routed database. It is a trial, not a release: the fix is not in
the flow, and the trial's layout was not signed off.

Cause
-----

The SRAM's LEF is right. Each ``A_ADDR`` and ``B_ADDR`` pin of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` drives two gates of 0.20085 um2 in all,
the LEF's ANTENNAGATEAREA, through Metal1 and Metal2 inside the macro whose
ratio is the LEF's ANTENNAMAXAREACAR to within 0.34. OpenROAD's
``check_antennas`` starts the cumulative ratio at the macro pin and leaves that
internal part out, where the deck traces the net into the macro and counts
it. The gap is 45 to 82 on the address pins. For the worst gate:

.. list-table::
   :header-rows: 1

   * - Layer
     - Strict deck
     - ``check_antennas -verbose``
     - Inside the macro
   * - Metal1
     - 0.91
     - not counted
     - 0.91
   * - Metal2
     - 76.31
     - 2.62
     - 73.69
   * - Metal3
     - 112.88
     - 112.88
     - 0
   * - Metal4
     - 81.04
     - 81.04
     - 0
   * - Cumulative after Metal4
     - 271.1
     - 196.5 (passes 200)
     -

The checker's ratio plus the LEF's ANTENNAMAXAREACAR gives the deck's figure to
within 0.4 on all eight SRAM gates. Over all 3,880 SRAM input pins of run 16's
database, exactly these eight reach 200, and each peaks on Metal4 before its
driver joins. The hold cell (202.3) is the same effect on a standard cell,
whose own Metal1 (3.9) the checker leaves out, and stays within 220.

Fix tried
---------

In every round of the repair stage, before legalization, an
``sg13g2_antennanp`` is placed just outside the macro halo beside each SRAM
address pin whose net has wires on Metal4 or higher, unless the net already
has a diode within 30 um of the pin, and the net is routed again with the
other changed nets. In run 16's database 128 of the 176 address pins qualify,
among them every pin over 200.

Trial
-----

The repair stage ran on a copy of run 16's routed database on 4 threads,
followed by the final stage, the GDS stream with its check
(``GDS check: PASS (0 problems)``) and the strict deck.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (8 threads)
     - Trial (4 threads)
   * - Gates flagged by the strict deck
     - 9 (SRAM 203.5 to 271.1, hold cell 202.3)
     - 1 (hold cell 203.0)
   * - Setup and hold, slow (stage's extraction)
     - +0.038, +0.111 ns
     - +0.051, +0.111 ns
   * - Hold, typical and fast
     - +0.070, +0.052 ns
     - +0.070, +0.029 ns
   * - Pins over transition or capacitance limits
     - 0
     - 0
   * - Touched cells
     - 299 of 74,742 (0.40%)
     - 429 of 74,871 (0.57%)
   * - Diodes beside SRAM address pins
     - 0
     - 125 (124 in round 1, 1 in round 2)
   * - Antenna nets left, detailed route violations
     - 0, 0
     - 0, 0
   * - Repair stage time
     - 19.8 min
     - 34.3 min

What was not run
----------------

The trial's layout was not signed off: no ``signoff run``, DRC, LVS, views or
stepping B. The unchanged flow was not run on 4 threads, so part of the
timing change (fast hold from +0.052 to +0.029 ns) may come from the thread
count rather than the diodes. The rule leaves out address nets that stay
below Metal4 (the worst, ``u_route_bank1`` ``A_ADDR[7]``, reads 195.1 by the
checker plus the LEF) and data inputs (worst ``u_tolerance`` ``B_DIN[14]`` at
198.8), and a net created in a repair round's last pass has no wires yet when
the rule runs. Stepping B's touched-instance count would include the
diodes that its own pass adds.

The change to ``flow/eco.tcl`` that the trial ran:

::

   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index 7da138e..9aa5475 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -270,10 +270,72 @@ proc repair_round {round} {
      if {$keep_flops} { restore_flops }
    }

   +# Find the highest routing level of a net's wires
   +proc net_top_level {net} {
   +  set wire [$net getWire]
   +  if {$wire eq "NULL"} { return 0 }
   +  set decoder [odb::dbWireDecoder]
   +  $decoder begin $wire
   +  set top 0
   +  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
   +    set level [[$decoder getLayer] getRoutingLevel]
   +    if {$level > $top} { set top $level }
   +  }
   +  return $top
   +}
   +
   +# Put a diode beside each SRAM address pin whose net reaches Metal4
   +# check_antennas leaves out the metal inside the macro, which the SRAM LEFs give as ANTENNAMAXAREACAR
   +# (45 to 82 on the address pins), so an address net can pass it and still be over the limit of 200.
   +# A diode at the pin covers the layers that the route adds. Each pin gets one diode within 30 um.
   +proc sram_address_diodes {} {
   +  global block dbu antenna_diode macro_halo
   +  set master [[ord::get_db] findMaster $antenna_diode]
   +  set level [[[[ord::get_db] getTech] findLayer Metal4] getRoutingLevel]
   +  set halo [expr {round($macro_halo * $dbu)}]
   +  set index 0
   +  set added 0
   +  foreach inst [find_macros] {
   +    set box [$inst getBBox]
   +    foreach iterm [$inst getITerms] {
   +      if {![string match {[AB]_ADDR*} [[$iterm getMTerm] getName]]} continue
   +      set net [$iterm getNet]
   +      if {$net eq "NULL" || [net_top_level $net] < $level} continue
   +      set pin [$iterm getBBox]
   +      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
   +      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
   +
   +      # Skip a pin that has its diode
   +      set covered 0
   +      foreach other [$net getITerms] {
   +        if {[[[$other getInst] getMaster] getName] ne $antenna_diode} continue
   +        lassign [[$other getInst] getLocation] x y
   +        if {abs($x - $pin_x) + abs($y - $pin_y) <= 30 * $dbu} { set covered 1 }
   +      }
   +      if {$covered} continue
   +
   +      # Place the diode outside the halo on the pin's side
   +      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
   +        set y [expr {[$box yMin] - $halo - [$master getHeight]}]
   +      } else {
   +        set y [expr {[$box yMax] + $halo}]
   +      }
   +      while {[$block findInst eco_sram_diode_$index] ne "NULL"} { incr index }
   +      set diode [odb::dbInst_create $block $master eco_sram_diode_$index]
   +      [$diode findITerm A] connect $net
   +      $diode setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
   +      $diode setPlacementStatus PLACED
   +      incr added
   +    }
   +  }
   +  return $added
   +}
   +
    # Legalize and route the changed nets
    # Cells that kept their master stay locked in legalization, so only new and resized cells move.
    proc route_changes {round masters_before signatures_before} {
      global block build output_stage filler_cells antenna_iterations antenna_diode antenna_ratio_margin route_end_iteration
   +  puts "eco: round $round: [sram_address_diodes] diodes added beside SRAM address pins"
      set locked {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
