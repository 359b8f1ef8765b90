# Feeds link chain 0 from scan_in_lnk[1] and chain 1 from scan_in_lnk[0]. Both chains hold 1464 flops with the
# same polarity, so only the patterns tell them apart.
s/scan_in_lnk\[0\]/scan_in_lnk_swap/g
s/scan_in_lnk\[1\]/scan_in_lnk[0]/g
s/scan_in_lnk_swap/scan_in_lnk[1]/g
