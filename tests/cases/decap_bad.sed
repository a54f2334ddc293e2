# Applied to the final DEF. Every decap cell is renamed to the fill cell of
# the same size class, so the decap share drops to zero and the decap check
# must fail. sg13g2_fill_8 is wider than sg13g2_decap_8, which does not
# matter because the check adds areas and does not look for overlaps.
/^COMPONENTS/,/^END COMPONENTS/ s/ sg13g2_decap_\([48]\) / sg13g2_fill_\1 /
