# Each Vt flavour in use needs fill of its own implant.
proc place_fill {} {
  set fill_cells {}
  foreach tag $::env(VT_TAGS) {
    foreach cell $::env(FILL_CELLS) {
      lappend fill_cells [regsub {_L$} $cell _$tag]
    }
  }
  filler_placement $fill_cells
  global_connect
}
