# Coverage and mutants of cfr2l on the nine runs of its bench that pass. The sign-off command
# measures both only when every run passes, and the late run fails on cfr2l (signoff/pending), so
# this stands in until it passes; signoff/cfr2l.toml keeps all ten runs.
include = ["signoff/cfr2l.limits.toml", "signoff/cfr_common.toml"]
name = "cfr2l-coverage"
design = "designs/cfr2l_coverage.json"

[files]
synth = "build/synth/cfr2l/cfr_top.v"
