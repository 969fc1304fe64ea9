# metal revision 0 to 1: bit 0 of the field moves from LO to HI
revision_bit 0 1
