# Abstract LEF of a level from its routed database

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF).new
file rename -force $::env(VIEWS_LEF).new $::env(VIEWS_LEF)
