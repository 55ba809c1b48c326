s/^set mode shift$/set mode func/
