# Cell mirroring in a session of its own
# Run as a script with MIRROR_DB and MIRROR_LIST set, it mirrors the database and lists every
# cell's orientation. Sourced by a stage, it gives the proc that hands the stage's database
# to such a session and takes the orientations back.
#
# optimize_mirroring at the end of the place and tree sessions flipped a few cells differently
# from one run to the next with the same inputs, after the same detailed placement: one cell of
# 79,153 in one placement of four, three of 89,179 in one tree of two. From a freshly read
# database it gave the same orientations every time, in 38 sessions, so the steps before it
# leave the session in a state that it depends on.
if {[info exists ::env(MIRROR_DB)]} {
  read_db $::env(MIRROR_DB)
  optimize_mirroring
  set out [open $::env(MIRROR_LIST) w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [list [$inst getName] [$inst getOrient]]
  }
  close $out
} else {
  proc fresh_mirroring {stage} {
    global build flow_dir
    file mkdir $build/logs
    set ::env(MIRROR_DB) $build/${stage}_mirror.odb
    set ::env(MIRROR_LIST) $build/${stage}_mirror.txt
    write_db $::env(MIRROR_DB)
    exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/mirroring.tcl \
      > $build/logs/${stage}_mirror.log 2>@1
    set block [ord::get_db_block]
    set flipped 0
    set orientations [open $::env(MIRROR_LIST)]
    while {[gets $orientations line] >= 0} {
      lassign $line name orient
      set inst [$block findInst $name]
      if {[$inst getOrient] eq $orient} continue
      set location [$inst getLocation]
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr flipped
    }
    close $orientations
    file delete $::env(MIRROR_DB) $::env(MIRROR_LIST)
    unset ::env(MIRROR_DB) ::env(MIRROR_LIST)
    puts "$stage: $flipped cells mirrored in a session of their own"
  }
}
