# The front end names each module after its instance path, so match by prefix.
setattr -mod -set keep_hierarchy 1 vcn_ctrl*
