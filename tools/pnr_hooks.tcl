# Repairs leave out the layout tool's own buffering against crosstalk on
# wires over the partitions, which no limit asks for. At the top it added
# 17,562 buffers at global route and overflowed the spine.
set_signoff_parts -noise_cures 0

# Repairs run at high effort, for about twice the run time, because the
# top's long wires missed setup by over 100 ps at global route at normal effort.
set_effort high

# Inputs of a gate that share one net are timed one at a time where the
# level's settings ask for it, as sign-off's timer does. The tool's default
# times them as switching together.
if {[info exists ::inputs_on_one_net] && $::inputs_on_one_net eq "apart"} {
  set_joint_inputs 0
}

# a copy of the design between global routing's repair rounds, to go back to
proc keep_state {name} {
  save_snapshot -replace $name
}

proc restore_state {name} {
  restore_snapshot $name
}
