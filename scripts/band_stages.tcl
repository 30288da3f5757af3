# ======================================================================
# band_stages.tcl : pipeline stage and class of each register
# ======================================================================

# ----------------------------------------------------------------------
# Stage classes
# ----------------------------------------------------------------------

# A stage is arithmetic when any of its registers captures the result of
# an add, subtract, multiply, square, compare, round or saturate, and a
# copy stage when its registers only delay, duplicate or broadcast. The
# classes follow the RTL (doc/units/stages_path.rst and stages_fit.rst).
# lane_s0 is arithmetic because lane_p0_zero captures a compare.
set band_arithmetic {
  bl_s0   bl_s1   bl_s2   bl_s4
  eq_s6   eq_s7   sl_s8
  er_s8   er_s9   er_s10  er_s12  er_s13
  rs_s11  rs_s12  rs_s13  rs_s14
  lane_s0 lane_s1 lane_s2 lane_s3
}
set band_copy {
  bl_s3   eq_s5   er_s11
  rs_s5   rs_s6   rs_s7   rs_s8   rs_s9   rs_s10
}

# Registers that launch the synchronous reset of the band units: the
# second synchronizer stage and each unit's registered copy of it.
set band_reset_source {(^|[.])u_core_reset[.]sync_stage2|(^|[.])u_reset_copy[.]}

# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

# Synthesis names a register after one alias of its output net, often a
# wire of the block that reads it, so many registers of the correction
# path and the fit lanes carry no stage. The map gives each such name
# the stage of the register it stands for (the erasure square block reads
# er_s8_error as q, for example). Counters and recurrences take the stage
# of the cycle in which they are updated. A shadow is loaded at cfg_load
# or pass_start, or follows such a register one cycle later, and holds
# still during a pass, so it joins no stage. Decision copies read through
# the residual window (class window) are placed by their bit position.
set band_stage_map {
  *           {^u_reset_copy\.}                                  reset
  u_baseline  {^bl_loop_(basis|flip)_p[0-9]+$}                   bl_s0
  u_baseline  {^bl_loop_(sum|carry|count|onset)$}                bl_s0
  u_baseline  {^bl_odd$}                                         bl_s0
  u_baseline  {^(decay|scale)_mul\.row\[[0-9]+\]\.(basis|flip)$} bl_s0
  u_baseline  {^(decay|scale)_mul\.row\[[0-9]+\]\.sel$}          shadow
  u_baseline  {^bl_(offset|decay_digit|scale_digit)$}            shadow
  u_equalizer {^phase\[[0-9]+\]\.rest$}                          eq_s6
  u_equalizer {^phase\[[0-9]+\]\.digit$}                         shadow
  u_equalizer {^eq_(tap|digit_p[0-9]+|fix)$}                     shadow
  u_erasure   {^square\[[0-9]+\]\.}                              er_s8
  u_erasure   {^part\[[0-9]+\]\.}                                er_s9
  u_erasure   {^out_(we|waddr|wdata)$}                           er_s13
  u_erasure   {^er_(level|limit)$}                               shadow
  u_residual  {^sample\[[0-9]+\]\.term\[[0-9]+\]\.(plus|minus)$} window
  u_residual  {^reduce\[[0-9]+\]\.}                              rs_s11
  u_residual  {^square\.}                                        rs_s12
  u_residual  {^pt_(valid|first|last|value)$}                    rs_s12
  u_residual  {^lane_pt_(valid|first|last|value)$}               rs_s12
  u_residual  {^sum_(y|n)$}                                      rs_s13
  u_residual  {^sum_yy_add\.[yz]$}                               rs_s13
  u_residual  {^sum_yy$}                                         rs_s14
  u_residual  {^sum_yy_add\.x$}                                  rs_s14
  u_residual  {^(rs_tap|rs_tap_pos|rs_tap_neg)$}                 shadow
  u_residual  {^tap\[[0-9]+\]\.value$}                           shadow
  u_fit       {^lane_p0_zero$}                                   lane_s0
  u_fit       {^lane_count$}                                     lane_s1
  u_fit       {^basis(_ext)?$}                                   lane_s2
  u_fit       {^lane_(se|see|sey)$}                              lane_s3
  u_fit       {^lane_(cfg_[a-z]+|decay)$}                        shadow
}

# Returns the map class of a register without a stage in its name, or
# "none", or "ambiguous" when two entries give different classes.
proc band_map_class {unit local} {
  set classes {}
  foreach {map_unit pattern class} $::band_stage_map {
    if {($map_unit eq "*" || $map_unit eq $unit) && [regexp $pattern $local]} {
      lappend classes $class
    }
  }
  set classes [lsort -unique $classes]
  if {![llength $classes]} {
    return none
  }
  if {[llength $classes] > 1} {
    return ambiguous
  }
  # Term j of sample i reads bit i + j of the decision window, which
  # holds rs_s11_tail at 0 and 1, rs_s10_dec at 2 to 5 and rs_s9_ahead
  # at 6 and 7.
  if {$classes eq "window"} {
    regexp {^sample\[([0-9]+)\]\.term\[([0-9]+)\]} $local -> sample term
    set position [expr {$sample + $term}]
    return [expr {$position < 2 ? "rs_s11" : $position < 6 ? "rs_s10" : "rs_s9"}]
  }
  return $classes
}

# Returns {stage unit local mapped} for a register instance name, a
# fanout clone taking its register's. The stage is "outside" for
# registers of other units without a stage name, and reset, shadow, none
# or ambiguous as the map gives it.
proc band_stage_of {instance} {
  regsub -all {\\} $instance {} instance
  regsub {_clone[0-9]+$} $instance {} instance
  set stage ""
  set named [regexp {(?:^|[.])([a-z]+_s[0-9]+)_} $instance -> stage]
  if {![regexp {^(u_baseline|u_equalizer|u_slicer|u_residual|u_erasure|u_lane\[[0-9]+\]\.u_fit)\.(.+)$} $instance -> unit local]} {
    if {!$named} {
      return [list outside "" $instance 0]
    }
    return [list $stage "" $instance 0]
  }
  regsub {^u_lane\[[0-9]+\]\.} $unit {} unit
  if {[regexp {^u_reset_copy\.} $local]} {
    return [list reset $unit $local 1]
  }
  if {$named} {
    return [list $stage $unit $local 0]
  }
  regsub {\$.*$} $local {} local
  regsub {\[[0-9]+\]$} $local {} local
  return [list [band_map_class $unit $local] $unit $local 1]
}
