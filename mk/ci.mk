.PHONY: ci
ci:
	scripts/ci.sh

# layout pictures of the routed levels for runs/ (needs xvfb-run from
# Debian's xvfb)
.PHONY: pictures
pictures: hough_part-final ebsd_hough-final
	for level in hough_part ebsd_hough; do \
	  ODB=build/$$level/results/ihp-sg13g2/$$level/base/6_final.odb PNG=runs/$${level}_final.png \
	    xvfb-run -a openroad -no_splash -exit -threads 2 scripts/layout_picture.tcl; \
	done
