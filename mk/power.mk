# SUPPLY FEED POINTS
# The bump sites at which sign-off feeds the top's mesh, on its routed M9 straps. The file is committed, so this runs
# only when the top's M9 straps move.
.PHONY: feed-points

feed-points: $(TOP_BUILD)/final.def
	python3 scripts/feed_points.py $< --out signoff/sas_link.feed.toml
