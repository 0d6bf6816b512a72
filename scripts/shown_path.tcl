# A report names a file it read under build when it lies in the folder that the working folder's
# build link points to, relative to the working folder when it lies in it, otherwise in full.
proc path_below { path folder } {
  set parts [file split $path]
  set count [llength [file split $folder]]
  if { [lrange $parts 0 [expr {$count - 1}]] ne [file split $folder] } {
    return ""
  }
  if { [llength $parts] == $count } {
    return .
  }
  return [file join {*}[lrange $parts $count end]]
}

proc shown_path { path } {
  set here [pwd]
  set full [file join $here $path]
  set resolved [file join [file normalize [file dirname $full]] [file tail $full]]

  # file normalize keeps a link in the last component, so the build link is resolved through a name below it
  set build [file join $here build]
  if { [file exists $build] && [file type $build] eq "link" } {
    set relative [path_below $resolved [file dirname [file normalize [file join $build name]]]]
    if { $relative ne "" } {
      return [file join build $relative]
    }
  }
  set relative [path_below $resolved [file normalize $here]]
  if { $relative ne "" } {
    return $relative
  }
  return $full
}
