# Moves the tile's ring input ri_data[0] one M4 track up
/PIN ri_data\[0\]$/,/END ri_data\[0\]$/s/RECT  0 20.208 0.084 20.232 ;/RECT  0 20.256 0.084 20.28 ;/
