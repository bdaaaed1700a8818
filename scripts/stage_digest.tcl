# Canonical text digest of the block, for comparing two runs step by step

set digest_index 0

proc write_digest {label} {
  set block [ord::get_db_block]
  set digest_dir $::build_dir/digest
  file mkdir $digest_dir
  set path [format "%s/%02d_%s.txt" $digest_dir $::digest_index [string map {" " _} $label]]
  incr ::digest_index

  set lines {}
  foreach inst [$block getInsts] {
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    lappend lines [list net [$net getName] {*}[lsort $pins]]
  }

  set channel [open $path w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  set sum [lindex [exec sha256sum $path] 0]
  set channel [open $digest_dir/sha256.txt a]
  puts $channel "$sum  [file tail $path]"
  close $channel
  puts "digest: [file tail $path] $sum at [clock seconds]"
}
