# Wire shapes of a routed net, for the functional ECO's scripts

import odb


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


# Each shape as (layer, x0, y0, x1, y1), a via as the boxes of its layers
def wire_shapes(wire):
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                shapes += via_boxes(via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin())
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def shape_key(shape):
    layer, x0, y0, x1, y1 = shape
    return (layer.getName(), x0, y0, x1, y1)
