# the block's results held to the digests of release 1.3.1
# The base DEF keeps its digest of release 1.3 (eco/base.sha256). The GDS
# digests leave out the dates in the library and cell headers, which change
# with every write.
DIGESTS ?= eco/release_1_3_1.sha256
DIGESTS_BROKEN_DIR := $(BROKEN_DIR)/digests
GDS_DIGEST := python3 scripts/gds_digest.py
DIGEST_FILES := $(FINAL_DIR)/fmb.def $(FINAL_DIR)/fmb.gds $(ECO_FINAL_DIR)/fmb.def $(ECO_FINAL_DIR)/fmb.v \
  $(ECO_FINAL_DIR)/fmb.gds

# $(call digest_check,FILE,NAME,COMMAND)
# NAME is the entry in $(DIGESTS), and COMMAND FILE prints the digest first.
digest_check = test -f $(1) || { echo "digests: no file $(1)"; exit 1; }; \
  expected=$$(sed -n 's|^\([0-9a-f]\{64\}\)  $(2)$$|\1|p' $(DIGESTS)); \
  test -n "$$expected" || { echo "digests: no digest of $(2) in $(DIGESTS)"; exit 1; }; \
  actual=$$($(3) $(1) | cut -d ' ' -f 1); \
  test -n "$$actual" || { echo "digests: no digest made of $(1)"; exit 1; }; \
  test "$$actual" = "$$expected" \
    || { echo "digests: $(1) differs from $(2) of release 1.3.1: digest $$actual, expected $$expected"; exit 1; }; \
  echo "digests: $(1) equals $(2) of release 1.3.1"

.PHONY: check-digests check-digests-broken

check-digests: $(DIGEST_FILES) $(DIGESTS) $(ECO_BASE_DIGEST) scripts/gds_digest.py
	@$(call base_digest_check,$(FINAL_DIR)/fmb.def)
	@$(call digest_check,$(ECO_FINAL_DIR)/fmb.def,eco/final/fmb.def,sha256sum <)
	@$(call digest_check,$(ECO_FINAL_DIR)/fmb.v,eco/final/fmb.v,sha256sum <)
	@$(call digest_check,$(FINAL_DIR)/fmb.gds,final/fmb.gds,$(GDS_DIGEST))
	@$(call digest_check,$(ECO_FINAL_DIR)/fmb.gds,eco/final/fmb.gds,$(GDS_DIGEST))

# broken cases
# Every comparison must fail on a copy with one change, for the reason
# given, and the GDS digest also on streams that are not whole. A case
# copy is deleted once its check has failed as it must.
# $(call digest_case,CASE,MAKE_COPY,CHECK,REASON)
digest_case = case_file=$(DIGESTS_BROKEN_DIR)/$(1); case_log=$(DIGESTS_BROKEN_DIR)/$(basename $(1)).log; \
  $(2) $$case_file > $$case_log 2>&1 || { cat $$case_log; echo "digests broken: no case $(1)"; exit 1; }; \
  if ( $(3) ) >> $$case_log 2>&1; then cat $$case_log; echo "digests broken: $(1) passed"; exit 1; fi; \
  line=$$(grep -m 1 -e '$(4)' $$case_log) \
    || { cat $$case_log; echo "digests broken: $(1) failed for another reason"; exit 1; }; \
  rm -f $$case_file; \
  echo "digests broken: $(1) fails as it must ($${line%%: digest *})"

GDS_CASE := python3 tests/cases/gds_changed.py

check-digests-broken: $(DIGEST_FILES) $(DIGESTS) $(ECO_BASE_DIGEST) scripts/gds_digest.py \
  tests/cases/def_cell_moved.tcl tests/cases/netlist_input_changed.tcl tests/cases/gds_changed.py
	@mkdir -p $(DIGESTS_BROKEN_DIR)
	@$(call digest_case,base_moved.def,tclsh tests/cases/def_cell_moved.tcl $(FINAL_DIR)/fmb.def, \
	  $(call base_digest_check,$$case_file),differs from release 1.3)
	@$(call digest_case,eco_moved.def,tclsh tests/cases/def_cell_moved.tcl $(ECO_FINAL_DIR)/fmb.def, \
	  $(call digest_check,$$case_file,eco/final/fmb.def,sha256sum <),differs from eco/final/fmb.def)
	@$(call digest_case,eco_input.v,tclsh tests/cases/netlist_input_changed.tcl $(ECO_FINAL_DIR)/fmb.v, \
	  $(call digest_check,$$case_file,eco/final/fmb.v,sha256sum <),differs from eco/final/fmb.v)
	@$(call digest_case,base_shape.gds,$(GDS_CASE) shape $(FINAL_DIR)/fmb.gds, \
	  $(call digest_check,$$case_file,final/fmb.gds,$(GDS_DIGEST)),differs from final/fmb.gds)
	@$(call digest_case,eco_shape.gds,$(GDS_CASE) shape $(ECO_FINAL_DIR)/fmb.gds, \
	  $(call digest_check,$$case_file,eco/final/fmb.gds,$(GDS_DIGEST)),differs from eco/final/fmb.gds)
	@$(call digest_case,eco_cut.gds,$(GDS_CASE) cut $(ECO_FINAL_DIR)/fmb.gds, \
	  $(call digest_check,$$case_file,eco/final/fmb.gds,$(GDS_DIGEST)),^gds digest: .*cut short)
	@$(call digest_case,eco_length.gds,$(GDS_CASE) length $(ECO_FINAL_DIR)/fmb.gds, \
	  $(call digest_check,$$case_file,eco/final/fmb.gds,$(GDS_DIGEST)),^gds digest: .*bad record length)
	@$(call digest_case,eco_endlib.gds,$(GDS_CASE) endlib $(ECO_FINAL_DIR)/fmb.gds, \
	  $(call digest_check,$$case_file,eco/final/fmb.gds,$(GDS_DIGEST)),^gds digest: .*no ENDLIB)

# Only the dates in the headers changed: the check must pass.
	@case_file=$(DIGESTS_BROKEN_DIR)/eco_dates.gds; case_log=$(DIGESTS_BROKEN_DIR)/eco_dates.log; \
	$(GDS_CASE) dates $(ECO_FINAL_DIR)/fmb.gds $$case_file > $$case_log 2>&1 \
	  || { cat $$case_log; echo "digests broken: no case eco_dates.gds"; exit 1; }; \
	( $(call digest_check,$$case_file,eco/final/fmb.gds,$(GDS_DIGEST)) ) >> $$case_log 2>&1 \
	  || { cat $$case_log; echo "digests broken: eco_dates.gds failed, so the digest reads the dates"; exit 1; }; \
	cmp -s $(ECO_FINAL_DIR)/fmb.gds $$case_file \
	  && { echo "digests broken: eco_dates.gds equals the ECO's GDS byte for byte"; exit 1; }; \
	rm -f $$case_file; \
	echo "digests broken: eco_dates.gds passes as it must ($$(tail -n 1 $$case_log))"
