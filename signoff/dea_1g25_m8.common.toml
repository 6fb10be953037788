# what the configurations of the derivative with eight 256 x 256 row
# memories share: the block's shared part and the new row memory
include = ["signoff/dea.shared.toml"]

[[macro]]
name = "fakeram7_256x256"
