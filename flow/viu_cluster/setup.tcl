source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/viu_cluster/settings.tcl
