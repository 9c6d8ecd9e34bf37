# chain 0 ending on a flop named as a bit of a synchronizer's first stage
# the flop behind scan_out[0], past its buffers, takes the name u_fill_buffer.stage1\[2\], as a
# bit of a wide synchronizer, which the patterns *sync.stage1* and (^|\.)stage1(\$|$) both miss
read_db $::env(ODB)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_out\[0\]"] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no driver on [$net getName]"
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set name {u_fill_buffer.stage1\[2\]}
puts "[$driver getName] renamed $name"
$driver rename $name
write_db $::env(BAD_ODB)
