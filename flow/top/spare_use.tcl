# ==========================================================================
# spare_use.tcl -- spare cells that the top's metal-only patches use
# ==========================================================================

# Releases 1.3 and 1.4 patched the routed top on 13 spares (see
# flow/eco/strobe_patch.txt and the run records). Release 1.5 is laid out
# again from the RTL's synthesis, which holds both fixes, so no spare is
# used.
set spare_used {}
