# Deliberate damage for the read-back check (make release-check-fails): cuts
# the pin ul_valid out of the tile's abstract
/^  PIN ul_valid$/,/^  END ul_valid$/d
