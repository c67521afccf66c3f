s/^release: 1\.8$/release: 1.7/
