# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# output folder, top, constraints, sources
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# reference for equivalence: top, Liberty files, output, findings, sources
SYNTH_REF = $(SYNTH) ref --threads 4 --top $(1) $(addprefix --lib ,$(2)) --remove-port scan_out \
	-o $(3) --findings $(4) $(5)

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit

# parasitic extraction of routed layouts, called by the layout stages
EXTRACTOR := openroad
EXTRACT_RUN = $(EXTRACTOR) -no_init -no_splash -threads 4 -exit
export EXTRACT_RUN

# layout pictures
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# equivalence
EQUIV := eqcheck
EQUIV_JOB := $(if $(filter htt,$(DESIGN)),tools/equiv.yaml,tools/equiv_$(DESIGN).yaml)
EQUIV_RESPIN_JOB := $(if $(filter htt,$(DESIGN)),tools/equiv_respin.yaml,tools/equiv_respin_$(DESIGN).yaml)
EQUIV_RUN = $(EQUIV) --config
# its verdict on designs that differ
EQUIV_UNEQUAL := NOT-EQUIVALENT

# versions, for the stamps
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# GDS merge
STREAM := klayout
STREAM_RUN = $(STREAM) -zz -r
