# The register file's MBIST compare is never armed, so no read is compared with its background.
s/check_q <= cmd\.en && cmd\.ce && !cmd\.we && cmd\.cmp;/check_q <= 1'b0;/
