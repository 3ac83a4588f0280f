include = ["signoff/gmp_mapper.limits.toml", "signoff/mapper_common.toml"]
name = "gmp_mapper"

[files]
synth = "build/flow/synth/gmp_mapper.v"
def = "build/backend/final/gmp_mapper.def"
gds = "build/backend/final/gmp_mapper.gds"
