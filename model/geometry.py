#!/usr/bin/env python3
"""Barrel chamber geometry of the geometry table and the strips a straight line crosses."""

import math
from dataclasses import dataclass

import tables
from pasni_model import Entry

HALVES = 2
SECTORS = 16
LAYERS = 8
STRIPS = 256
SECTOR_ANGLE = 2 * math.pi / SECTORS
INNER_RADIUS_CM = 380
LAYER_SPACING_CM = 17
ACTIVE_FRACTION = 0.97


def address(half, sector, layer):
    return half << 7 | sector << 3 | layer


def split_address(value):
    return value >> 7 & 1, value >> 3 & 0xF, value & 7


@dataclass(frozen=True)
class Chamber:
    half: int
    sector: int
    layer: int
    centre: tuple
    tangent: tuple
    width: float

    @property
    def pitch(self):
        return self.width / STRIPS

    @property
    def sense(self):
        # strips of the second half are numbered the other way round
        return 1 if self.half == 0 else -1


def chamber(value):
    half, sector, layer = split_address(value)
    azimuth = sector * SECTOR_ANGLE
    distance = INNER_RADIUS_CM + LAYER_SPACING_CM * layer
    width = 2 * distance * math.tan(SECTOR_ANGLE / 2) * ACTIVE_FRACTION
    centre = (distance * math.cos(azimuth), distance * math.sin(azimuth))
    tangent = (-math.sin(azimuth), math.cos(azimuth))
    return Chamber(half, sector, layer, centre, tangent, width)


def entry(value):
    room = chamber(value)
    offset = room.sense * (-room.width / 2 + room.pitch / 2)
    x0 = tables.round_half_away(room.centre[0] + offset * room.tangent[0])
    y0 = tables.round_half_away(room.centre[1] + offset * room.tangent[1])
    dx = tables.round_half_away(room.sense * room.pitch * room.tangent[0] * 256)
    dy = tables.round_half_away(room.sense * room.pitch * room.tangent[1] * 256)
    return Entry(x0, y0, dx, dy)


def line_strip(room, theta, offset):
    """Strip crossed by the line x cos(theta) + y sin(theta) = offset, or None."""
    normal = (math.cos(theta), math.sin(theta))
    along = normal[0] * room.tangent[0] + normal[1] * room.tangent[1]
    if abs(along) < 1e-3:
        return None
    reach = normal[0] * room.centre[0] + normal[1] * room.centre[1]
    position = (offset - reach) / along
    strip = math.floor((room.sense * position + room.width / 2) / room.pitch)
    if 0 <= strip < STRIPS:
        return strip
    return None


def line_hits(theta, offset, addresses, direction=None):
    """(address, strip) of every chamber in addresses that the line crosses.

    With direction (an azimuth in radians), only chambers on that side of the
    beam line are kept, which turns the line into a track from the beam line.
    """
    hits = []
    for value in addresses:
        room = chamber(value)
        if direction is not None:
            facing = room.centre[0] * math.cos(direction) + room.centre[1] * math.sin(direction)
            if facing <= 0:
                continue
        strip = line_strip(room, theta, offset)
        if strip is not None:
            hits.append((value, strip))
    return hits


def calorimeter_crossings(theta, offset):
    """Azimuths in units of 1/1024 turn where the line crosses the calorimeter, or None."""
    radius = tables.CALORIMETER_RADIUS_CM
    if abs(offset) >= radius:
        return None
    half = math.acos(offset / radius)
    scale = tables.AZIMUTH_UNITS / (2 * math.pi)
    return (theta + half) * scale % tables.AZIMUTH_UNITS, (theta - half) * scale % tables.AZIMUTH_UNITS


def normal_form(direction, offset):
    """(theta, r) with theta in [0, pi) of the line along azimuth direction at signed offset."""
    theta = direction + math.pi / 2
    theta %= 2 * math.pi
    if theta >= math.pi:
        return theta - math.pi, -offset
    return theta, offset


def universe(sectors, halves=(0, 1)):
    return [address(half, sector, layer) for half in halves for sector in sectors for layer in range(LAYERS)]
