# REGISTER-FILE VIA PADS
# The grid generator draws each M4 to M5 via over the register files with an M4 pad as tall as the
# macro's 0.096 um rail, an even multiple of the M4 width that rule M4.W.3 forbids. The kit's register
# files bring no layout of their own, so the pad stands alone in the GDS. Such vias get one row of
# cuts and a pad of three minimum widths, centred inside the rail.
set block [ord::get_db_block]
set width [[[ord::get_db_tech] findLayer M4] getWidth]
set changed 0
foreach via [$block getVias] {
  if { ![$via hasParams] } {
    continue
  }
  set params [$via getViaParams]
  if { [[$params getBottomLayer] getName] != "M4" } {
    continue
  }
  set rows [$params getNumCutRows]
  set height [expr { $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
    + 2 * [$params getYBottomEnclosure] }]
  if { $height % $width == 0 && ($height / $width) % 2 == 1 } {
    continue
  }
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr { (3 * $width - [$params getYCutSize]) / 2 }]
  $via setViaParams $params
  incr changed
}
utl::info FLW 867 "$changed M4 to M5 via definitions given a pad of three M4 widths"
