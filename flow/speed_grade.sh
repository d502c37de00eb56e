# ===========================================================================
# speed_grade.sh  Speed grade of every nextpnr run, sourced by the flows
# ===========================================================================
#
# SPEED_GRADE selects the LFE5U-85F speed grade: 7 (the default, the
# LFE5U-85F-7BG381) or 8 (the LFE5U-85F-8BG381). Each flow passes
# --speed "$speed_grade" to nextpnr-ecp5 and puts the grade into its
# up-to-date stamp.

speed_grade=${SPEED_GRADE:-7}
case $speed_grade in
    7|8) ;;
    *) echo "speed_grade.sh: SPEED_GRADE must be 7 or 8, not '$speed_grade'" >&2; exit 2 ;;
esac
