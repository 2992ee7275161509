# Functional ECO revisions: the base sources with the patch sets of eco/
#
# b is base + ECO (b), ab is base + ECO (b) + ECO (a). Each revision gets a
# patched copy of the sources in $(BUILD_DIR)/eco/REVISION/src and a design
# file beside it whose paths hold from the repository root.

ECO_DIR := $(BUILD_DIR)/eco
ECO_SOURCES := $(filter-out doc/images/%,$(shell git ls-files rtl tb tests doc design.json constraints))
ECO_PATCHES_b := $(sort $(wildcard eco/b/*.patch))
ECO_PATCHES_ab := $(ECO_PATCHES_b) $(sort $(wildcard eco/a/*.patch))

.PHONY: eco eco-b eco-ab eco-bench-b eco-bench-ab

eco: eco-b eco-ab

eco-b: $(ECO_DIR)/b/design.json
eco-ab: $(ECO_DIR)/ab/design.json

# The copy is made again when a source or a patch changes in content. The
# pictures stay out, because nothing in a revision reads them.
$(ECO_DIR)/%/sources.sha256: FORCE
	$(call content_stamp,$@,sha256sum $(ECO_SOURCES) $(ECO_PATCHES_$*))

.NOTINTERMEDIATE: $(ECO_DIR)/%/sources.sha256

# A rejected hunk fails the copy and leaves it in src.failed for a look
$(ECO_DIR)/%/src/.patched: $(ECO_DIR)/%/sources.sha256
	rm -rf $(ECO_DIR)/$*/src $(ECO_DIR)/$*/src.failed
	mkdir -p $(ECO_DIR)/$*/src
	cp --parents $(ECO_SOURCES) $(ECO_DIR)/$*/src/
	for patch in $(ECO_PATCHES_$*); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_DIR)/$*/src -p1 --forward --no-backup-if-mismatch --batch --quiet < $$patch \
	    || { mv $(ECO_DIR)/$*/src $(ECO_DIR)/$*/src.failed; exit 1; }; \
	done
	touch $@

# The bench runs from the repository root, so every run is told where the
# patched cases are
define ECO_DESIGN_JSON
import json, sys
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source + "/design.json"))
bench = design["bench"]

def moved(paths):
    return [source + "/" + path for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = source + "/" + design["spec"]
design["model"] = source + "/" + design["model"]
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["plusargs"] = [run + " +cases=" + source + "/tests/cases" for run in bench["plusargs"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO_DESIGN_JSON

$(ECO_DIR)/%/design.json: $(ECO_DIR)/%/src/.patched
	$(PYTHON) -c "$$ECO_DESIGN_JSON" $(ECO_DIR)/$*/src $@

# The bench of each revision, built and run inside its own copy
eco-bench-b eco-bench-ab: eco-bench-%: $(ECO_DIR)/%/src/.patched
	BENCH_BUILD=$(abspath $(ECO_DIR)/$*/verilator) $(ECO_DIR)/$*/src/tests/run_bench.sh
