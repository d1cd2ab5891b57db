read_db $::env(NVC_ODB)

# Every layer carries supply straps over the whole die, so each is blocked outright, over the signal pins too. A
# router still reaches each pin from outside the edge on the pin's own layer, as the wrapper route shows.
write_abstract_lef -bloat_occupied_layers $::env(NVC_LEF)
