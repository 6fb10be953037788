# what every configuration with the 256 x 128 row memories shares: the
# block's shared part and the macro; the specification's limits and the
# modes of the speed grade are included beside it

include = ["signoff/dea.shared.toml"]

[[macro]]
name = "fakeram_256x128"
