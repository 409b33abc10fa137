# Router markers by net, from the report of detailed_route -output_drc

# The report has three lines to a marker: its type, its sources and its box. A marker
# counts for every net among its sources. A missing report or a line out of this form
# is an error, since an empty count would then read as a clean pin.
proc markers_by_net {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set stream [open $report]
  set text [string trimright [read $stream] "\n"]
  close $stream
  set lines [expr {$text eq "" ? {} : [split $text "\n"]}]
  if {[llength $lines] % 3 != 0} {
    error "$report: [llength $lines] lines, not three to a marker"
  }

  set markers [dict create {} {}]
  foreach {kind sources box} $lines {
    if {![regexp {^violation type: (.+)$} $kind -> type]
        || ![regexp {^\s+srcs:(.*)$} $sources -> names]
        || ![regexp {^\s+bbox = \([-0-9., ]+\) - \([-0-9., ]+\) on Layer (\S+)$} $box -> layer]} {
      error "$report: unparsed marker\n$kind\n$sources\n$box"
    }
    dict lappend markers {} "$type $layer"
    foreach source $names {
      if {[regexp {^net:(.+)$} $source -> net]} {
        dict lappend markers $net "$type $layer"
      }
    }
  }
  return $markers
}
