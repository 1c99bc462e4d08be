# Global routing of the top at laypnr's high effort. The top's paths between the lanes and its own registers run up to
# 350 um, and repair at the normal effort left them 42 ps short at global route, against +2 ps at high.
set_effort high
