# Full rebuild and sign-off of every level, outside CI; it takes hours and its failures are the next work.
# The top stops at placement until its back end exists, so its whole sign-off run is expected to fail there.
.PHONY: signoff signoff-rmg_top
signoff:
	-$(MAKE) signoff-rmg_port
	-$(MAKE) checks LEVEL=rmg_port CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full
	-$(MAKE) signoff-rmg_top
	-$(MAKE) checks LEVEL=rmg_top CHECK_ODB=build/rmg_top/5_place.odb CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full
	$(MAKE) checks-selftest
	@grep -h '^SIGNOFF' build/signoff/rmg_port_full.log build/signoff/rmg_top_full.log

signoff-rmg_top: place-rmg_top
	signoff run signoff/rmg_top.toml --out build/signoff/rmg_top_full > build/signoff/rmg_top_full.log 2>&1; \
	  tail -3 build/signoff/rmg_top_full.log
