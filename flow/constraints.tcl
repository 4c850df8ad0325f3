# Flow constraints

# The flow copies its SDC into the results folder before reading it, and the
# project's SDC finds its parts beside itself, so read it where it stands.
source $::env(TRIGLAV_SDC)
