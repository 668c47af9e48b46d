# GATING PROOFS
# The register file against its release 1.3 copy, beside a control with the
# drop count's enable moved by a cycle. The packer is proved by induction in
# tests/gating.mk, since eqcheck found no relation between its registers and
# those of its release 1.3 copy within 600 s.
GATING_EQUIVALENCE = THREADS=4 tclsh tools/gating_equiv.tcl
GATING_EQUIVALENCE_PROOFS ?= register_file register_file_control
GATING_WALL ?= 600
export GATING_WALL
