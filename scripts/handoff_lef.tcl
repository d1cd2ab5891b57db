read_db $::env(NVC_ODB)

# Every layer carries supply straps over the whole die, so each is blocked outright and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(NVC_LEF)
