# what the configurations of the derivative with eight 256 x 256 row
# memories share: the block's shared part and the new row memory
include = ["signoff/dea.shared.toml"]

[[macro]]
name = "fakeram7_256x256"

# the release 1.1 layout that [frozen] starts from holds the 256 x 128 row
# memories, whose abstract the check needs to read it
[[macro]]
name = "fakeram_256x128"
