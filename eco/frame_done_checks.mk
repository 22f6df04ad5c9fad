# Spare cell checks and the layout picture of release 1.5, on the ECO's database

FRAME_DONE ?= build/frame_done
FRAME_DONE_MEASURE = $(FRAME_DONE)/measure
FRAME_DONE_SPARES = eco/frame_done_spares.txt
FRAME_DONE_BASE_DB = build/dmap/final.odb

.PHONY: frame-done-spares frame-done-spares-bad frame-done-spare-list frame-done-base-spares frame-done-picture

frame-done-spares frame-done-spares-bad frame-done-spare-list: MEASURE_DB = $(FRAME_DONE)/final.odb
frame-done-spares frame-done-spares-bad frame-done-spare-list frame-done-base-spares: MEASURE_DIR = $(FRAME_DONE_MEASURE)

# spare list of release 1.4
# The ECO's spares must keep the masters and places of this list. It is written again when
# the hash in its header is not that of release 1.4's database.
FRAME_DONE_BASE_SPARES = $(FRAME_DONE_MEASURE)/base_spare_cells.csv
frame-done-base-spares:
	@test -f $(FRAME_DONE_BASE_DB) || { echo "spares: FAIL no database of release 1.4 '$(FRAME_DONE_BASE_DB)'"; exit 1; }
	@mkdir -p $(MEASURE_DIR) && hash=$$(sha256sum < $(FRAME_DONE_BASE_DB) | cut -d" " -f1) && \
		if ! grep -qs "sha256 $$hash" $(FRAME_DONE_BASE_SPARES); then \
			SPARES_USED= MEASURE_DB=$(FRAME_DONE_BASE_DB) MEASURE_DB_HASH=$$hash OUTPUT_LIST=$(FRAME_DONE_BASE_SPARES).part \
				$(MEASURE_LAYOUT) checks/spare_list.tcl > $(MEASURE_DIR)/base_spare_list.log 2>&1 || \
				{ tail -20 $(MEASURE_DIR)/base_spare_list.log; rm -f $(FRAME_DONE_BASE_SPARES).part; exit 1; }; \
			mv $(FRAME_DONE_BASE_SPARES).part $(FRAME_DONE_BASE_SPARES); \
		fi

# spare report with the used spares
frame_done_spares = MEASURE_DB=$(1) SPARES_USED=$(2) SPARES_REFERENCE=$(FRAME_DONE_BASE_SPARES) $(MEASURE_LAYOUT) checks/spares.tcl

frame-done-spares: frame-done-base-spares
	@$(call verdict,spares,spares,$(call frame_done_spares,$(MEASURE_DB),$(FRAME_DONE_SPARES)))

# The check must refuse a copy of the database in which an unlisted spare drives a net, and the
# real database with a list that leaves out its last spare.
FRAME_DONE_LEFT_OUT = $(shell awk '!/^[ \t]*(\#|$$)/ {name = $$1} END {print name}' $(FRAME_DONE_SPARES))
FRAME_DONE_UNLISTED = spares: FAIL unlisted $${pin%/*} is wired .*$$pin drives net
FRAME_DONE_LEFT_OUT_FAILURE = spares: FAIL unlisted $(FRAME_DONE_LEFT_OUT) is wired
frame-done-spares-bad: frame-done-base-spares
	@$(call damaged,tests/cases/bad_spares_unlisted.tcl,$(MEASURE_DIR)/bad_spares_unlisted.odb)
	@pin=$$(sed -n 's/^bad_spares_unlisted: \([^ ]*\) joined.*/\1/p' $(MEASURE_DIR)/bad_spares_unlisted.log) && \
		$(call refused,spares,spares_bad_unlisted,$(call frame_done_spares,$(MEASURE_DIR)/bad_spares_unlisted.odb,$(FRAME_DONE_SPARES)),$(FRAME_DONE_UNLISTED))
	@grep -v "^$(FRAME_DONE_LEFT_OUT)[ \t]" $(FRAME_DONE_SPARES) > $(MEASURE_DIR)/spares_short.txt
	@$(call refused,spares,spares_bad_list,$(call frame_done_spares,$(MEASURE_DB),$(MEASURE_DIR)/spares_short.txt),$(FRAME_DONE_LEFT_OUT_FAILURE))

# hand-off list of the spare cells, the used ones with their function
frame-done-spare-list:
	@test -f "$(MEASURE_DB)" || { echo "spare-list: no layout database '$(MEASURE_DB)'"; exit 1; }
	@mkdir -p $(MEASURE_DIR) && MEASURE_DB=$(MEASURE_DB) MEASURE_DB_HASH=$$(sha256sum < $(MEASURE_DB) | cut -d" " -f1) \
		SPARES_USED=$(FRAME_DONE_SPARES) OUTPUT_LIST=$(SPARE_LIST).part $(MEASURE_LAYOUT) checks/spare_list.tcl \
		> $(MEASURE_DIR)/spare_list.log 2>&1 || { tail -20 $(MEASURE_DIR)/spare_list.log; rm -f $(SPARE_LIST).part; exit 1; }
	@mv $(SPARE_LIST).part $(SPARE_LIST)
	@echo "$$(grep -h '^spare_list:' $(MEASURE_DIR)/spare_list.log), in $(SPARE_LIST)"

# layout picture
# The used spares are drawn in magenta with their clusters named, the ECO's new nets in green
# and the release's nets that it rewired in cyan. The layout is drawn at 0.25 um a pixel,
# because the viewer leaves out cells that are smaller on the screen, and scaled to 1,000
# pixels wide with 64 colours. The green wires are widened first, so that they stay visible.
FRAME_DONE_PICTURE = $(FRAME_DONE)/frame_done.png
frame-done-picture:
	@test -f $(FRAME_DONE)/final.def || { echo "frame-done-picture: no ECO layout '$(FRAME_DONE)/final.def'"; exit 1; }
	@mkdir -p $(FRAME_DONE)/logs && INPUT_DEF=$(FRAME_DONE)/final.def OUTPUT_PICTURE=$(FRAME_DONE_PICTURE:.png=.full.png) \
		PICTURE_RESOLUTION=0.25 PICTURE_CELL_GROUP=3 PICTURE_NEW_NET_GROUP=0 PICTURE_NET_GROUP=2 PICTURE_LABEL_SIZE=24 \
		PICTURE_CELLS=$(FRAME_DONE_SPARES) PICTURE_NETS=$(FRAME_DONE)/reports/changed_nets.txt PICTURE_NEW_NETS='frame_done_*' \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash eco/frame_done_picture.tcl \
		> $(FRAME_DONE)/logs/frame_done_picture.log 2>&1 || { tail -20 $(FRAME_DONE)/logs/frame_done_picture.log; exit 1; }
	@convert $(FRAME_DONE_PICTURE:.png=.full.png) \( +clone -fuzz 25% -fill black +opaque "#00FF00" -morphology Dilate Square:1 \) \
		-compose Lighten -composite -resize 1000x -colors 64 $(FRAME_DONE_PICTURE)
	@echo "$$(grep -h '^frame_done_picture:' $(FRAME_DONE)/logs/frame_done_picture.log), in $(FRAME_DONE_PICTURE)"
