s/= u_parser\.release_busy;/= u_release.busy;/
