# scan_en kept from the placer's resizer
# Timing-driven placement buffers high-fanout nets as it goes, and on scan_en (3,250 loads) it
# stopped twice with RSZ-2008. The net is left alone here and buffered by repair_design after
# global placement. In the flow scan_en is timed for hold only.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
