# ECO 2 settings
ECO_KIND := metal
