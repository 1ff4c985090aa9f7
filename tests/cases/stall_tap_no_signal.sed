s/= u_release\.busy;/= u_release.stalled;/
