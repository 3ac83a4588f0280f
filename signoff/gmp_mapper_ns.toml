include = ["signoff/gmp_mapper_ns.limits.toml", "signoff/mapper_common.toml"]
name = "gmp_mapper_ns"

# The block's synthesized netlist, laid out in the derivative's outline
[files]
synth = "build/flow/synth/gmp_mapper.v"
def = "build/gmp_mapper_ns/backend/final/gmp_mapper.def"
gds = "build/gmp_mapper_ns/backend/final/gmp_mapper.gds"
