# ======================================================================
# band_status.tcl : status registers beside the pipeline stages
# ======================================================================

# ----------------------------------------------------------------------
# Status map
# ----------------------------------------------------------------------

# A status register is read by the register interface alone and feeds no
# stage, so it joins no stage and is reported apart from the band. The
# class follows the RTL. The erasure count (er_count, read as
# ERASE_COUNT) adds up the marks of each output word one cycle after
# its write. Synthesis names its flops after the port that carries it
# out of the erasure unit (u_erasure.st_erase_count[0]$_SDFFE_PP0P_).
set band_status_map {
  u_erasure  {^(er_count|st_erase_count)$}  erase_count
}

# Returns the status class of a register instance, or "" for none.
proc band_status_of {instance} {
  regsub -all {\\} $instance {} name
  if {![regexp {^(u_[a-z_]+)\.(.+)$} $name -> unit local]} {
    return ""
  }
  regsub {\$.*$} $local {} local
  regsub {\[[0-9]+\]$} $local {} local
  foreach {status_unit pattern class} $::band_status_map {
    if {$status_unit eq $unit && [regexp $pattern $local]} {
      return $class
    }
  }
  return ""
}
