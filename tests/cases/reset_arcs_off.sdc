# OpenSTA's default, under which the synchronizer's clear to QN is not timed
set ::sta_preset_clear_arcs_enabled 0
