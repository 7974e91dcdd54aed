# Stage archives (flow/archive.py): a build folder's stages up to one stage, committed in
# archive/ with a manifest, so that a build on another machine can go on from that stage. The
# stage macro skips each restored stage whose inputs are unchanged; the stamps decide, as for a
# stage built here.

ARCHIVE_DIR    := archive
# The latest archive of release 1.0's stages
ARCHIVE        ?= $(firstword $(wildcard $(ARCHIVE_DIR)/1.0-final.txt $(ARCHIVE_DIR)/1.0-route.txt $(ARCHIVE_DIR)/1.0-global_route.txt))
# The archive of ECO 1's stages, if there is one; it needs the 1.0 final database, so it goes with
# archive/1.0-final.txt
ECO1_ARCHIVE   ?= $(wildcard $(ARCHIVE_DIR)/1.1-final.txt)
ARCHIVE_COMMIT ?= $(shell git rev-parse --short HEAD)
ARCHIVE_BROKEN  = build/archive_broken

.PHONY: restore-archive check-archive check-archive-broken archive-eco1

# Into empty build folders only
restore-archive:
	@test -n "$(ARCHIVE)" || { echo "restore-archive: no archive in $(ARCHIVE_DIR)/"; exit 1; }
	python3 flow/archive.py unpack --build $(FLOW_BUILD) $(ARCHIVE)
	$(if $(ECO1_ARCHIVE),python3 flow/archive.py unpack --build $(ECO1_BUILD) $(ECO1_ARCHIVE))

check-archive:
	@test -n "$(ARCHIVE)" || { echo "check-archive: no archive in $(ARCHIVE_DIR)/"; exit 1; }
	python3 flow/archive.py check $(ARCHIVE)
	$(if $(ECO1_ARCHIVE),python3 flow/archive.py check $(ECO1_ARCHIVE))

# The restore must fail on a manifest that gives one file another hash
check-archive-broken:
	@test -n "$(ARCHIVE)" || { echo "check-archive-broken: no archive in $(ARCHIVE_DIR)/"; exit 1; }
	rm -rf $(ARCHIVE_BROKEN) && mkdir -p $(ARCHIVE_BROKEN)
	ln -s $(abspath $(basename $(ARCHIVE)).tar.zst) $(ARCHIVE_BROKEN)/
	awk '/^file / && !done { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2); done = 1 } { print }' $(ARCHIVE) > $(ARCHIVE_BROKEN)/$(notdir $(ARCHIVE))
	! python3 flow/archive.py unpack --build $(ARCHIVE_BROKEN)/flow $(ARCHIVE_BROKEN)/$(notdir $(ARCHIVE)) \
	  > $(ARCHIVE_BROKEN)/unpack.log 2>&1
	grep "^archive: FAIL 1 restored files differ" $(ARCHIVE_BROKEN)/unpack.log
	rm -rf $(ARCHIVE_BROKEN)/flow

# Packs $(FLOW_BUILD)'s stages through STAGE (global_route, route or final) as archive/1.0-STAGE; give
# ARCHIVE_COMMIT as the commit that the build folder was made at
archive-%:
	python3 flow/archive.py pack --build $(FLOW_BUILD) --stage $* --commit $(ARCHIVE_COMMIT) --out $(ARCHIVE_DIR)/1.0-$*

# Packs ECO 1's stages through its finish as archive/1.1-final
archive-eco1:
	python3 flow/archive.py pack --build $(ECO1_BUILD) --stage eco1_final --commit $(ARCHIVE_COMMIT) \
	  --out $(ARCHIVE_DIR)/1.1-final
