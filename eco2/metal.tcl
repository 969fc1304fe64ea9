# metal revision 1
revision_bit 0 1

# the sticky CLIPPED bit, on spares claimed by the plan
source $::env(METAL_PLAN)
